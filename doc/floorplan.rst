.. =============================================================================
.. floorplan.rst  Outlines sized from measured areas
.. =============================================================================

Kalisz-L1 floorplan
###################

1 Outlines
==========

The outlines replace the first estimate of the Kalisz-L1 design
specification, section 6, with areas measured on the synthesized and placed
netlists. Each partition core is sized so that its cells, taps and macros
reach the specification's utilization once the cell area has grown by 15%
in clock tree, hold and routing repair. The measured cell area is taken
after the first complete placement, because the timing-driven placer removes
the 3,600 or so buffers that ABC leaves in each netlist before it does
anything else. That area already holds the SDFHx1 scan flops and the repair
of placement.

The first synthesis of each level gave the counts below (WARPS = 16,
slow corner, macros not counted).

========== ========== ==================== ========== ================
Level      Cells      Area (um\ :sup:`2`)  Flops      Estimate (cells)
========== ========== ==================== ========== ================
quadrant   20,679     2,598                2,996      20,000
l1_cache   23,858     3,106                4,342      19,000
kalisz     15,442     1,868                1,566      12,000
========== ========== ==================== ========== ================

The derivation of the partition cores is given below.

=========================== ============== ==============
Item (um\ :sup:`2`)         quadrant       l1_cache
=========================== ============== ==============
Placed cell area            2,644.7        3,474.4
With 15% growth             3,041.4        3,995.6
Taps and end caps           30.1           152.8
Macros                      175.6          11,791.8
Total                       3,247.1        15,940.2
Target utilization          52%            56%
Core area needed            6,244          28,465
First core (um)             85.428 x 73.17 296.136 x 96.12
First core area             6,250.8        28,464.6
Core after run q10 (um)     78.678 x 73.17 296.136 x 96.12
Core area after run q10     5,756.9        28,464.6
Core after run l19 (um)     78.678 x 73.17 291.546 x 96.12
Core area after run l19     5,756.9        28,023.4
=========================== ============== ==============

The first routed quadrant (run q10) grew by only 4.9% from placement to
routing, from 2,662.1 to 2,791.5 um\ :sup:`2`, and came out at 47.9%
against the 52% target. The 15% allowance was therefore replaced by the
measured growth, and the quadrant core was cut to 78.678 x 73.17 um, which
brings the routed quadrant to 52% and the final revision's 8% more cells to
about 56%. The L1 partition grew by 6.3% (run l10), mostly in hold buffers
at the SRAM inputs, and stays in its outline at 55% to 56%. Each partition
die is its core with a 1.08 um margin, which gives 80.838 x 75.33 um for
the quadrant and 298.296 x 98.28 um for the L1 at first.

The L1 signed off at 55.0% in that outline (run l19), short of its 56%.
Its cells, taps and macros took 15,691 um\ :sup:`2`, which at 56% needs a
core of 28,020 um\ :sup:`2` and a die of at most 28,870 um\ :sup:`2`. The
cut is taken from the width, at the east column, for these reasons:

- The data macros set the height, and the 12.1 um band of rows under them
  holds the 1,024 bank return registers and the return port buffers at the
  highest density in the partition. A cut in height comes out of that band.
- A cut in height also moves every L2 pin on the east edge and shortens the
  top die, so the top's pins and rows move with it. A cut in width moves the
  east edge only, so the L2 pins keep their rows and the top's outline, pins
  and quadrant row stay as they are. The 4.6 um go to the top region beside
  the L1, which holds the throttle.
- The east column holds the MSHRs, the fill path and the L2 request queue,
  and is the least dense part of the L1 at placement. It keeps 69.2 um of
  its 73.8 um.

The new core is 291.546 x 96.12 um (5,399 sites by 356 rows), 28,023.4
um\ :sup:`2`, which gives 56.0% with the cells of run l19 and a die of
293.706 x 98.28 um, 28,865 um\ :sup:`2`. Placement in this outline gave
55.0% with no overflow and no setup miss.

The top die follows from the partitions, as below.

=============== ================================================ ==========
Item            Derivation                                       Size (um)
=============== ================================================ ==========
Die width       3 + 4 x 80.838 + 3 x 12 + 3, on the site grid    365.364
Die height      3 + 98.28 + 12 + 75.33 + 3, on the row grid      191.70
Ratio                                                            1.91
Top region      from the L1's 1.08 um halo to the east edge      64.0 x 97.8
                band, from the south edge band to the L1's top
=============== ================================================ ==========

The channels are 12 um between quadrants and 12 um for the spine, at the
specification's limit. The channels between quadrants were 6 um at first.
They were widened because the throttle, which the top region holds, is an
adder network of about 12,800 cells (1,680 um\ :sup:`2`), and in the first
43 um wide region its wiring overflowed the global route (runs k14 and k15,
in the top's route record). Each partition stands on a multiple of the M5
and M4 track pitch (48 nm), so that its pins stay on the top's tracks. This
moves the L1 by 24 nm from the edge band and leaves the spine 11.976 um
high.

2 Quadrant
==========

The two victim-tag macros stand on the south core edge as a facing pair,
the west one mirrored (MY) and the east one in R0, with 8 um between their
pin edges. The pair is centred at three quarters of the core width, under
the probe, insert, score, decay and cutoff pins. Dispatch pins spread over
the whole north edge above the warp buffers. The other pins lie on the
south edge, with ``clk`` and ``rst_n`` in the middle and the issue,
completion, register and scan pins to the west.

3 L1 partition
==============

The data macros stand flush with the north core edge. This leaves a 12.1 um
band of rows under them, over the return pins, for the bank return
registers and the port buffers. The pieces from west to east are given
below.

============== =========== ===============================================
Piece          Width (um)  Contents
============== =========== ===============================================
Banks 0 and 1  86.88       macros 0 to 3, two 10 um bank channels
Centre column  48.6        tag pair (8 um channel) and owner macro under
                           it, request pipeline
Banks 2 and 3  86.88       macros 4 to 7, two 10 um bank channels
East column    69.2        MSHRs, fill path, L2 request queue
============== =========== ===============================================

Bank b is macros 2b (MY, west) and 2b+1 (R0, east), so both pin edges open
onto the bank channel. The pairs stand back to back. Each bank's 256 return
pins spread along its own 43.44 um of the south edge on M5, bit 0 to the
west, about one pin in three tracks. ``ret_valid``, ``ret_warp`` and
``ret_reg`` lie under the centre column. Requests, load completions and
victim-tag pins lie over the centre column, store completions over the east
column by the L2 request queue, and register and scan pins over banks 0 and
1. The L2 pins spread along the east edge on M4.

Note that the macros are named by their generate index, and the plan takes
the data macros in dictionary order of their names, so that index m is
macro m of the specification.

4 Top
=====

The quadrants stand in R0 in a row 3 um from the north edge, and the L1
stands 3 um from the south and west edges. Every top pin that feeds a
partition pin of the same name (dispatch, line return, L2) sits straight
across the edge band from it on the same track. ``clk`` and ``rst_n`` are in
the north edge's channel between ``u_quad1`` and ``u_quad2``. APB and scan
pins spread over 60 um of the west edge, level with the spine. The top core
has a 0.54 um margin, so the edge band keeps five rows for port buffers and
taps.

5 Power grid
============

Every level has M1 and M2 rails on the rows and M5 and M6 straps. The top
adds M7 straps over the whole die, which land on the partitions' M6 supply
pins. The straps are given below.

====== ======== =========== ========== ===============================
Layer  Width    Pitch (um)  Levels     Joins
====== ======== =========== ========== ===============================
M1, M2 0.018    0.54        all        rails of every row
M5     0.12     5.4         all        rails, SRAM M4 supply pins
M6     0.288    5.4         all        M5; supply pins of a partition
M7     0.544    5.4         kalisz     M6 of the top and partitions
====== ======== =========== ========== ===============================

The M6 to M7 vias have a cut pitch of 0.34 x 0.08 um, because pdngen's
default array breaks the V6 spacing rule. Each crossing of an M7 strap with
a partition's M6 pin then holds six cuts.

The M7 pairs stood 10.8 um apart at first. Neither level's analysis counts
the stretch of a partition's M6 pin between two M7 crossings, since each
holds its own supply pins at the supply. With the partitions' own via
currents on those pins, that stretch dropped up to 10 mV next to an SRAM's
straps, and the drop from the M7 straps to the partitions' pins came to
2.48% on VDD and 2.42% on VSS (run k21, ``make check-targets``, items
``ir_crossings``). At 5.4 um, the partitions' own M6 pitch, the longest
stretch is halved and so is the current of each via array.
