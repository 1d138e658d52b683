.. =============================================================================
.. first_route.rst  First partitions through clock tree and routing
.. =============================================================================

First routed partitions
#######################

The partitions were taken through the new clock tree, routing, GDS and
view stages for the first time in runs q10 to q14 and l10 to l14. Each run
below changed one thing that the run before it showed.

1 Quadrant outline
==================

Run q10 routed the quadrant on its first outline (85.428 x 73.17 um core)
with scan inputs still tied. It met the routed design rules and held hold
time, but came out at 47.9% utilization against the 52% target, since the
cell area grew by only 4.9% after placement, not the 15% that the outline
allowed for. The dispatch path also missed by 23 ps:

::

   Startpoint: disp_warp[0] (input port clocked by core_clk)
   Endpoint: u_buffer.disp_ready[3]$_SDFF_PN0_
   ...
                             -30.1   slack (VIOLATED)

The core was cut to 78.678 x 73.17 um from the measured growth. The
dispatch inputs were given 40% of the period inside the partition, since
they come across the top's 3 um edge band from a pin whose outside budget
is 500 ps. The L1's request and L2 inputs were given the same share for the
same reason.

2 Scan links and hold margin
============================

With the chains stitched by location (q11, l11), every scan link runs from
one flop's QN to a neighbour's SI a few microns away, and hold repair at a
20 ps margin added 2,849 buffers to the quadrant. In the L1 it stopped at
the resizer's buffer limit after 5,919 buffers (RSZ-0060) with 43 ps still
missing. Freeing the HB delay cells (q12, l12) made matters worse, since
the resizer then inserted almost nothing and left 20 ps of hold misses.
The margin was lowered to 5 ps with the delay cells barred again, which
the flat timing check's allowance of 4 to 6 ps for a partition inside the
top still covers.

================================ ========== ========== ========== ==========
Figure                           q11        q13        l11        l13
================================ ========== ========== ========== ==========
Hold margin (ps)                 20         5          20         5
Hold buffers at the clock tree   2,849      322        5,919      2,933
Cells after the clock tree       21,448     18,921     stopped    27,472
Utilization after the tree       54.6%      51.4%      stopped    55.3%
================================ ========== ========== ========== ==========

3 Pins and routing
==================

Run l10 stopped in detailed routing with no access point on every L2 pin
(DRT-0074). The east-edge pins on M4 had been drawn upright, 24 nm wide and
200 nm long, across four horizontal tracks. Pins on the east and west edges
are now drawn flat. The incremental global route after repair reported
congestion where a fresh route found none (GRT-0116 in q12), so the
repaired design is now routed again from scratch.

4 Results
=========

The routed partitions are given below, at the slow corner for setup and
the fast corner for hold, from the flow's own extraction.

==================== ============ ============
Figure               q13          l13
==================== ============ ============
Setup WNS (ns)       0.000        0.000
Hold WNS, fast (ns)  +0.005       -0.018
Cells                18,921       27,693
Utilization          51.4%        55.4%
SLVT share           18.0%        4.5%
Overflow             0            0
Router violations    0            0
==================== ============ ============

The L1's hold miss is at the register window input registers, which the
tree clocks 57 ps after the mean arrival at the fast corner, while the
input delay counts from the mean. A sign-off run of q13 passed slack,
clocks, equivalence, LVS, routing and power, and failed two items: 16
constant read-data outputs that were not yet listed, and the static drop at
the victim-tag macros, 1.09% on VSS and 1.12% on VDD against the level's 1%
share. Their current entered through only three M5 straps, so the macro grid
now has M5 straps at a fifth of the core pitch (run q14).
