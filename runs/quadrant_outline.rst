.. =============================================================================
.. quadrant_outline.rst  Quadrant cell count and outline
.. =============================================================================

Quadrant: cell count and outline
################################

The first synthesis of the quadrant with WARPS = 16 gave 20,679 cells and
2,598 um\ :sup:`2`, of which 2,996 are flops and 12.7% are SLVT. That is
3% over the 20,000 of the Kalisz-L1 design specification, section 1, and
well inside the 12 to 16 warp range, so WARPS stays at 16.

The first placement used an outline of 87.048 x 76.14 um, sized from the
synthesized area. It came out at 43.0% against the 52% target. The
timing-driven placer removes the ABC buffers before anything else, as the
log shows:

::

       final |     -7.8% |    3605 |      469 |         0
   wns -0.010 ns, tns -0.030 ns, 18309 cells, 43.0% utilization, 8.7% SLVT

The outline was therefore sized again from the placed cell area (section 1
of the floorplan document), to 85.428 x 73.17 um. The second run met timing
in the smaller outline. The worst path of the first run, from
``disp_warp[1]`` to ``u_buffer.disp_ready[1]``, has four levels of logic
after two buffers and no longer fails.

The two runs compare as below.

============================ ================ ================
Figure                       87.048 x 76.14   85.428 x 73.17
============================ ================ ================
Core area (um\ :sup:`2`)     6,627.8          6,250.8
Utilization after placement  43.0%            45.6%
Worst slack (ns)             -0.010           0.000
Total negative slack (ns)    -0.030           0.000
Issue select slack (ns)      not reported     0.344
Cells                        18,309           18,288
============================ ================ ================

Neither run measured routing overflow. The congestion step ran the global
router without its report, and the figure fell back to 0, so both rows of
the table of runs leave it blank. The report step now fails when the figure
is missing.
