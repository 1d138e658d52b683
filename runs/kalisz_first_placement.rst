.. =============================================================================
.. kalisz_first_placement.rst  First placements of the top level
.. =============================================================================

Top level: first placements
###########################

The top is placed with each partition as a block, from the abstract and
the timing model written at the end of the partition's own placement. The
first top placement (run k2) failed setup by more than four periods:

::

   [INFO RSZ-0094] Found 986 endpoints with setup violations.
       final |  120 |  996 | 0 | 0 | 1 | +0.0% | -5547.227 | ... | u_l1/l2req_ready
                     -5824.2 -4609.2   macro clock tree delay

The partition models carried ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of 5.8 and 7.5 ns on ``clk``. Before the tree,
the model takes the bare clock net of the L1 (4,357 sinks, 2,332 fF) as its
insertion delay. The partitions are timed with ideal clocks at placement, so
the top is too, and abstract.tcl now drops those two arcs from each model.

Two placements also seemed to stop in ``repair_design`` for over half an
hour. The stage log is written in blocks, and a backtrace of the process
showed it in ``FastRouteCore::mazeRouteMSMD``, the congestion estimate of
the report step. The router now leaves out the ideal clock net and stops
after 20 rounds of rerouting, which took 643 s at the top.

The final run (k5) compares with run k2 as below.

================================ ============ ============
Figure                           k2           k5
================================ ============ ============
Worst slack, core_clk (ns)       -5.547       0.043
Total negative slack (ns)        -2671.5      0.000
Cells                            n/a          16,959
Cell area (um\ :sup:`2`)         n/a          2,112.3
Global route overflow            n/a          86,359
================================ ============ ============

The congestion was not judged. The router lists 20,000 of its overflowing
cells. Of the 35,468 overflow that they hold, 34,890 lie in cells of zero
capacity inside a partition outline, where the abstract blocks M1 to M6,
next to the partition pins. The spine holds 377. Whether the spine routes
is left to the top's own global and detailed routing, on its congestion
map.

Two faults stand open. Hold at the slow corner with ideal clocks reads
-61.2 ns from ``scan_en``, which is timed on ``core_clk``, to the SE pins
of the APB flops on ``pclk``, through the shift-mode multicycle path of the
constraints. Four SI pins of APB flops break the 320 ps slew limit (up to
374 ps), because the APB flops lie far apart and share ties until the
chains are stitched.
