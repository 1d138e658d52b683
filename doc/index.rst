.. =============================================================================
.. index.rst  Contents of the design documents
.. =============================================================================

Kalisz-L1 documents
###################

Kalisz-L1 is the locality-throttled load scheduler and L1 data cache of a GPU
compute unit, built in ASAP7 at 800 MHz as three levels. Its documents are
listed below.

===================================================================== ========================================
Document                                                              Contents
===================================================================== ========================================
`Kalisz-L1 design specification <spec.rst>`_                          levels, clocks and resets, units,
                                                                      pipelines, floorplan, power grid, clock
                                                                      tree, scan, final revision and budgets
`Kalisz-L1 interface: ports, registers and ordering <interface.rst>`_ ports, registers, ordering and resets as
                                                                      seen from outside
`Kalisz-L1 protocol models <protocol_model.rst>`_                     Murphi models of the L1's miss, fill,
                                                                      store and eviction rules
`Kalisz-L1 design review <design_review.rst>`_                        faults found in the plan, their fixes
                                                                      and the tests that cover them
`Kalisz-L1 integration notes <integration.rst>`_                      what the chip provides and receives, and
                                                                      the hand-off views
`Kalisz-L1 floorplan <floorplan.rst>`_                                outlines sized from measured areas
`Kalisz-L1 implementation flow <flow.rst>`_                           stages, settings and partition views
`Kalisz-L1 scan <scan.rst>`_                                          chains by level and the shift simulation
`Kalisz-L1 own checks <checks.rst>`_                                  checks of the targets that the sign-off
                                                                      command leaves out
`Kalisz-L1 release 1.0.2 <release.rst>`_                              levels delivered, sign-off verdicts,
                                                                      changes and known limits
===================================================================== ========================================
