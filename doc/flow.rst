.. =============================================================================
.. flow.rst  Implementation flow, stage by stage
.. =============================================================================

Kalisz-L1 implementation flow
#############################

1 Stages
========

Each level is built by the same stages, one OpenROAD session a stage, each
reading the database that the stage before it wrote. ORFS runs synthesis
only. A stage runs again only when the content of its inputs (files and
settings, the thread count included) differs from that of its last
successful run, so a change restarts the flow at the first stage that reads
it. The stages are given below.

========== ==================== ============================================
Stage      Script               Work
========== ==================== ============================================
synth      ORFS                 Yosys at the slow corner, partitions as
                                black boxes at the top
floorplan  ``floorplan.tcl``    tie cells, scan flops, outline, macros,
                                pins, taps, power grid
place      ``place.tcl``        port buffers, global placement, scan
                                stitching, repair, detailed placement
cts        ``cts.tcl``          clock tree (with the top's trunk), repair
                                of setup and hold at the slow and fast
                                corners
route      ``route.tcl``        global route, repair, detailed route, fill
eco        ``eco.tcl``          repair against the extracted wires, and a
                                fresh route where a cell changed
gds        ``def2stream.py``    GDS merged with the cell and partition
                                layouts
views      ``views.tcl``        LEF, Liberty at each corner, GDS, netlist,
                                SPEF and SDC of a partition
========== ==================== ============================================

``make views-LEVEL`` builds a partition to its hand-off views, and
``make gds-kalisz`` builds the top on the partitions' views.
``make signoff`` builds every level and runs the sign-off command and the
project's own checks on each.

2 Settings
==========

The settings that differ from the tools' defaults are given below, with
their reason.

========================= ================= ===================================
Setting                   Value             Reason
========================= ================= ===================================
Clock wire model          M5                the tree is routed on M5, whose
                                            resistance is a third of the
                                            platform's clock estimate
Clock buffers             BUFx12 (LVT)      one size keeps the levels even
SRAM clock pins           own leaf buffer   joined to the register tree, so
                                            the SRAMs are not clocked ahead of
                                            the registers on a tree of their
                                            own
Hold margin               5 ps              covers the 4 to 6 ps by which a
                                            partition's hold reads worse
                                            inside the top
Setup margin              0                 the sign-off corners are repaired
                                            directly
Quadrant signal layers    M2 to M5          M6 over the quadrants is left to
                                            the top's horizontal wiring
L1 signal layers          M2 to M6
Top signal layers         M2 to M7
Clock layers              M4 up
Global route adjustment   0.25 on all
                          layers
========================= ================= ===================================

3 Partition views
=================

A partition's timing view is written by ``write_timing_model`` in a session
of its own for each corner (slow, typical and fast), from the extracted
wires, with ideal drivers on the inputs. With several corners loaded, the
fast view would take the slow corner's clock-to-output delays. The abstract
LEF blocks every layer that the partition uses for signals. On the quadrant
it leaves M6 open, where only the supply straps lie, and those stay in the
LEF as supply pins.
