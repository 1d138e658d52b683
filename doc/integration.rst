.. =============================================================================
.. integration.rst  Notes for chip integration
.. =============================================================================

Kalisz-L1 integration notes
###########################

1 Block
=======

Kalisz-L1 is delivered as one hardened block, ``kalisz``, which contains four
copies of the hardened ``quadrant`` and one ``l1_cache``. Its outline is
365.364 x 191.70 um (Kalisz-L1 floorplan, section 1).
The block routes signals up to M7, so the chip may route over it on M8 and
above. Dispatch enters on the north edge, the line return leaves on the south
edge towards the load writeback, L2 is on the east edge, and APB and scan are
on the west edge.

Two revisions are delivered. The final revision keeps the base revision's
outline, pins and pin placement, so its views replace the base views without
any change to the chip's floorplan. What changes for the chip is software
only: words 33 to 47 of each quadrant's register window hold the graded
throttle's period table (Kalisz-L1 interface, section 4.2). At their reset
values the final revision throttles exactly as the base does, so software
written for the base runs unchanged.

Ports, registers and ordering are specified in Kalisz-L1 interface: ports,
registers and ordering. This note adds what the chip must provide and what
it receives.

2 Clocks and resets
===================

The block needs the two clocks below. They are asynchronous to each other,
and the only crossing between them is inside the block.

====== ========================= ============================================
Port   Frequency                 Use
====== ========================= ============================================
clk    800 MHz (100 MHz shift)   core, every register but the APB side
pclk   100 MHz                   APB side of the register bridge
====== ========================= ============================================

``rst_n`` and ``presetn`` are active low and may be asserted asynchronously.
Each is released inside the block through a synchronizer, so the chip needs
no synchronizer for them. Each reset must be held low for at least
30 ns with both clocks running. This is three periods of a 100 MHz ``pclk``,
so with a slower ``pclk`` the minimum grows to three of its periods.
``pclk`` may stop between APB transfers while neither reset is asserted,
because core traffic does not use it.

From the instant ``rst_n`` falls, all ``dispN_ready`` bits, ``ret_valid``,
``l2req_valid`` and ``l2fill_ready`` are low. They follow ``rst_n``
asynchronously, so the chip's timing must treat the path from ``rst_n`` to
these outputs as asynchronous. ``l2req_valid`` can therefore fall without
``l2req_ready``, and the fabric must accept a request withdrawn in this way.
After release the block clears the valid bits in its tag, owner and
victim-tag memories and keeps its ports closed until that is done, at most
80 ``clk`` cycles. The front end may keep offering its operations, which are
accepted once the ports open.

From the instant ``presetn`` falls, ``apb_pready`` and ``apb_pslverr`` are
low, so the path from ``presetn`` to them is asynchronous too. The APB
side's other registers are reset at the ``pclk`` edges that sample
``presetn``.

An APB transfer during a core reset ends with ``PSLVERR`` and no effect.
Software should wait until the core reset is over before it programs the
block.

3 L2 fabric
===========

The L2 fabric must obey the rules below, which the block relies on for
correct data.

- The request and fill channels share the core reset. No fill for a read
  accepted before a core reset may be offered after it.
- A read returns the line as it stands when L2 accepts the read. It
  includes every store to the line accepted before the read, and no store
  accepted after it.
- A fill is four beats of 256 bits, beat 0 (bytes 0 to 31) first, all with
  the read's ``l2fill_id``. The beats of one fill are never interleaved with
  those of another fill, but may have gaps between them.

Fills of different reads may return in any order. At most eight reads are
outstanding, with ids 0 to 7. ``l2fill_ready`` can stay low for several
cycles while the block returns earlier data from its staging registers, and
the fabric must hold the beat until it is accepted. A beat whose id names no
live read is accepted and dropped, and the block counts it in
``FILL_DROPS``.

The L2 ports have the widest budget of the core-clock ports, because L2
lies on the far side of the fabric. The budgets of all interfaces are given
in the Kalisz-L1 design specification, section 5.1.

4 Store data path
=================

A store carries no data through this block. The block sends the store to L2
as a write-through request (``l2req_kind`` 1) whose ``l2req_id`` holds the
warp in bits 11:6 and the source register in bits 5:0. The compute unit must
read the store's source register at the handshake of that request
(``l2req_valid`` and ``l2req_ready`` both high) and send the data to L2 on its
own store data path, matched by ``l2req_id``.

The source register stays reserved in the block's scoreboard until that
handshake, so no younger load of the same warp can overwrite it earlier. The
data must not be read at dispatch, because the register may still wait for
an earlier load, nor when the request first appears, because the request can
wait for ``l2req_ready``. L2 must join the data to its request in time to
meet the read-after-store rule of section 3.

5 Pins
======

The top's pins are placed as below. Signal pins on the north and south edges
are on M5, and those on the east and west edges on M4 or M6.

====== ====== =============================================================
Edge   Pins   Contents
====== ====== =============================================================
north  310    dispatch ports, each over its quadrant, and ``clk`` and
              ``rst_n`` at the centre between ``u_quad1`` and ``u_quad2``
south  1037   line return, the 256 pins of each bank spread over that bank's
              width, with ``ret_valid``, ``ret_warp`` and ``ret_reg`` near
              the middle of the L1
east   322    L2 request and fill
west   135    APB with ``pclk`` and ``presetn``, and scan
====== ====== =============================================================

The line return has no ready signal, so the load writeback must accept one
line in each cycle.

6 Power
=======

The block's supply pins are its VDD and VSS straps on M7, which run north to
south over the whole block. The chip grid should join them from M8.

The static IR limit of 2% per rail is shared between the levels of the block.
Each partition's grid may drop 1% from its M6 pins, and the top's grid 1%
from its M7 pins, which is 7 mV each at the typical 0.70 V. The block's 2% is
counted from its M7 pins, so the chip grid's drop up to those pins is the
chip's own budget.

The SRAM macros draw 43 mW in all, 35 mW of it in the L1 along the south
half of the block. The power measured by the sign-off's power check on the
workload run is given below (runs q21, l25 and k33 of release 1.0.2, the
final quadrant's from run f16).

=============== =========== =================================================
Level           Power (mW)  Static drop, own grid
=============== =========== =================================================
``quadrant``    12.9        0.60% (VDD)
final quadrant  13.0        0.60% (VDD)
``l1_cache``    76.4        0.65%
``kalisz``      132.1       own cells 0.23% VDD, 0.20% VSS; through the
                            partitions' pins at most 1.46% with the
                            partition's own
=============== =========== =================================================

The sign-off's own figure at the top is 1.91% on VDD and 2.05% on VSS at
the L1, because its analysis feeds each partition's whole current in at one
point (open, see the README).

7 Scan
======

Scan uses 25 chains on ``scan_in[24:0]`` and ``scan_out[24:0]``, which are
listed below. In shift mode ``scan_en`` and ``scan_mode`` are 1, and
``scan_mode`` bypasses the reset synchronizers. In function mode both must be
held at 0.

============ ======================== ============
Chains       Registers                Clock
============ ======================== ============
4n to 4n+3   quadrant n (``u_quadn``) ``clk``
16 to 21     L1 partition             ``clk``
22, 23       top, core side           ``clk``
24           top, APB side            ``pclk``
============ ======================== ============

A chain holds at most 1,000 flops and is shifted at 100 MHz. The final
revision keeps the chain count and the scan pins. Its quadrant chains hold
796, 796, 795 and 795 flops against 749 each in the base, so a flush of a
quadrant chain takes 47 more shift cycles. The scan flops
(``SDFHx1``) have only an inverted output, so data inverts at each flop
along a chain, and the pattern expected at ``scan_out`` depends on whether
the chain's length is odd or even.

8 Hand-off views
================

Each level is delivered as the views below. ``make signoff`` builds and signs
off all levels of both revisions, and ``make handoff`` collects the views
of each level in ``build/handoff/base/LEVEL/`` and
``build/handoff/final/LEVEL/``. The final revision shares the base L1. The
views are built from the checkout and are never committed.

========== ================================= ===================================
View       File                              Contents
========== ================================= ===================================
GDS        LEVEL.gds                         final layout
LEF        LEVEL.lef                         abstract with pins and blockages
Liberty    LEVEL_slow.lib,                   timing model at each corner
           LEVEL_typical.lib,
           LEVEL_fast.lib
Netlist    LEVEL.v                           final netlist with scan
SPEF       LEVEL.spef                        extracted parasitics
SDC        LEVEL_func.sdc, LEVEL_shift.sdc   constraints of each mode
========== ================================= ===================================

Each Liberty view is written in a session with only that corner loaded.
The corners are SS (0.63 V, 100 C), TT (0.70 V) and FF (0.77 V). The SRAM
macros have a typical view only, and any figure that rests on them is an
estimate. Section 9 gives what the Liberty views leave out.

9 Timing views
==============

The Liberty views are timing models of each level's routed netlist and
extracted wires, written by ``views.tcl`` (Kalisz-L1 implementation flow,
section 3). The top is built and signed off with its partitions' views,
and the chip receives the same files, so the properties below hold for
both.

9.1 Contents
------------

The contents of every level's views are given below.

============================== ================================================
Property                       In the views
============================== ================================================
Setup and hold at inputs       a table a pin and edge over the clock pin's
                               transition (0, 40, 80 and 160 ps) and the
                               input's transition (0, 40, 80 and 160 ps),
                               with the SDC's derates (5%, 10% on SRAM arcs)
Input transition               ``max_transition`` of 160 ps on every data
                               input, the edge up to which its table holds
Clock to output                two arcs an output, late and early, told
                               apart by ``when : "clk"`` and
                               ``when : "!clk"``; each a table over the clock
                               pin's transition (0, 40, 80 and 160 ps) and
                               the output load, with the level's derates
                               inside divided by its 5% cell derate, which
                               the chip applies again as to a cell's arc
Clock insertion                scalar clock tree path arcs of ``clk``: the
                               earliest and latest arrival over all of the
                               level's clock sinks (section 9.3)
Resets                         no arcs on ``rst_n`` and ``presetn``, which
                               are synchronized inside (section 2)
Input drivers                  none: every input, ``clk`` included, is
                               characterized from the edge at the pin
Mode                           the flow's constraints: function mode with
                               ``scan_en`` free, so the scan inputs carry
                               constraints too
Power                          none, see section 6
Area                           a figure well below the outline (2,925.6 um2
                               for the quadrant, whose outline is 6,089.5
                               um2); the LEF gives the outline
Slew and load limits           ``max_transition`` on data inputs only; none
                               on outputs or ``clk``
============================== ================================================

The chip must therefore apply its own OCV derate to the clock-to-output
arcs, as to any cell. The tables are timed with the load at the pin, behind
the block's own output wire (up to 3.1 kOhm on the L1's ``cpl_load_*``
outputs), so they hold for a load that sits at the pin. Behind a long wire
of the chip's own, the view's edge at the far loads comes out faster than
flat timing gives, since the view's transition and the chip's wire are
degraded one after the other: the chip should buffer each of the block's
outputs close to its pin, as the top does at its partitions' outputs with
more than 5 fF of top wire (Kalisz-L1 implementation flow, section 5).
The block was signed off with 5 fF on every output. A timing analyser that
reads the ``when`` of an edge arc as the clock's state, and not as a
condition that case analysis can set, would see one of the two arcs only;
OpenSTA, which built and signed off the block, keeps both.

9.2 Inputs
----------

``make measure-inputs`` times the top twice with a copy of its SDC without
the driving cell: flat through the partitions' netlists and parasitics, and
on the partitions' views as the top is built and its view is written. It
compares the two at the top's inputs, each group timed from its clock edge
with no input delay at edges of 0 to 200 ps, and at every partition input
inside the top, where the top's wires give both sessions the same edge.
A view more than 5 ps optimistic fails the target. The flat session reads
each partition's SPEF with its coupling capacitances grounded (Kalisz-L1
own checks, section 3.1). The figures below are the largest optimism and
pessimism of the views, by group, at SS and FF, on the sign-off netlist
and parasitics of run k33, the base top of release 1.0.2, built, repaired
and signed off on these views (runs/release_1_0_2.rst, section 3).

====================== ====== ================ ================
Group                  Check  SS: optimistic,  FF: optimistic,
                              pessimistic      pessimistic
====================== ====== ================ ================
top ``disp*``          setup  0.9, 0.0 ps      0.8, 0.0 ps
top ``disp*``          hold   1.0, 0.0 ps      0.3, 0.1 ps
top ``l2req_ready``    setup  1.2, 0.0 ps      1.1, 0.0 ps
top ``l2req_ready``    hold   -0.9, 1.0 ps     -0.7, 0.8 ps
top ``l2fill*``        setup  1.4, 0.0 ps      0.9, 0.0 ps
top ``l2fill*``        hold   -0.7, 0.8 ps     -1.0, 1.1 ps
top ``apb_*``          setup  0.0, 0.0 ps      0.0, 0.0 ps
top ``apb_*``          hold   0.0, 0.0 ps      0.0, 0.0 ps
quadrant inputs        setup  1.5, 0.9 ps      1.4, 0.5 ps
quadrant inputs        hold   2.6, 0.3 ps      1.5, 0.5 ps
l1_cache inputs        setup  1.7, 0.0 ps      1.7, 0.0 ps
l1_cache inputs        hold   1.4, 1.1 ps      -0.1, 1.1 ps
quadrant outputs       setup  0.5, 1.2 ps      0.4, 0.5 ps
quadrant outputs       hold   1.6, 0.0 ps      1.0, 0.0 ps
l1_cache outputs       setup  -1.1, 4.1 ps     2.7, 1.6 ps
l1_cache outputs       hold   2.3, 0.0 ps      1.3, 0.8 ps
====================== ====== ================ ================

No group is more than 2.7 ps optimistic against flat timing, and none more
than 4.1 ps pessimistic. The outputs were up to
41.6 ps optimistic in setup and 17.8 ps in hold with the former scalar
arcs (run k26), 22.8 and 8.2 ps with late and early tables that kept the
model's load dependence (run k27), and up to 13.4 ps with tables timed at
each load but behind long top wires (k27, before the top's output
buffers). Two causes were mended on the way: the tables now take each
load behind the partition's own output wire, which reaches 3.1 kOhm on the
L1's ``cpl_load_*`` outputs, and flat timing no longer loses the coupling
capacitances at the partitions' port nodes. The top's own timing of paths
from its partitions now agrees with flat timing within those figures. Run
k29, built on the views of commit a578ed1, was 6.1 ps optimistic in hold
at the L1's ``cpl_load_warp`` outputs, where the table's loads straddled
the pin's capacitance (runs/timing_views.rst, section 10); each table now
has that capacitance among its loads.

Release 1.0.1's views, with scalar constraints at ideal edges and without
derates, were up to 51 ps optimistic in setup at ``l2req_ready`` and
``l2fill*`` and 42 ps in hold at ``disp*`` (SS); their error inside the
top was larger still at the L1's request queue (92.4 ps of setup, run
k23), which the top's repair covered with 100 ps of margin at
``l2req_ready``. That margin is gone: the top is now built on the tables.

A view's table holds for input edges up to 160 ps, and each data input
carries a ``max_transition`` of 160 ps, so the chip's timing of the block's
inputs needs no margin of its own for edges within it. Release 1.0.1's
notes asked for 75 ps of setup margin at ``l2req_ready`` and ``l2fill*``
and 42 ps of hold margin at ``disp*``; those margins are withdrawn. At the
block's outputs, the chip that buffers each output close to its pin
(section 9.1) needs no margin beyond the figures above. Behind a long wire
of its own it keeps one: 13.4 ps of setup at FF was measured behind 21 fF
of top wire on a quadrant output (run k27), the view's transition and the
wire being degraded one after the other. The measurement does not compare
the top's own outputs; the top's view is written by the same generator.

9.3 Clock insertion
-------------------

The ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk`` are
the earliest and latest clock arrival over all of a level's clock sinks,
from an ideal edge at ``clk`` and without derate. At the top these sinks
include the partitions' clock pins, whose own insertion the arcs do not
add, and the registers that never meet a port, so the arcs bracket the
tree and do not give the latency that the chip must balance to. The
registers on the top's port paths are clocked as below in flat timing
(``port_clock_CORNER.rpt`` of ``make measure-inputs``, run k33): the
chip should balance its tree to the mean of the ``core_clk`` rows, and the
block's port budgets count from that latency.

======== ========== ========= ========= ========= =========
Corner   Clock      Side      Registers Mean      Range
======== ========== ========= ========= ========= =========
SS       core_clk   inputs    621       348.5 ps  322.4 to 369.1 ps
SS       core_clk   outputs   1,178     342.0 ps  319.8 to 365.8 ps
SS       apb_clk    inputs    80        60.5 ps   57.5 to 63.3 ps
SS       apb_clk    outputs   35        59.8 ps   57.5 to 62.9 ps
FF       core_clk   inputs    621       223.6 ps  198.9 to 240.9 ps
FF       core_clk   outputs   1,178     217.4 ps  197.6 to 240.9 ps
FF       apb_clk    inputs    80        38.1 ps   36.0 to 40.5 ps
FF       apb_clk    outputs   35        37.6 ps   36.0 to 40.0 ps
======== ========== ========= ========= ========= =========

9.4 Views of release 1.0.1
--------------------------

Release 1.0.1 built and signed off the top with views that a session with
the SDC's ``BUFx2`` driving cell wrote, and delivered views without the
driver but with scalar constraints. The first counted the driver in every
arc, the clock's included; both left the derates and the input's edge out
of the constraints. The change of each partition's arcs from the views that
release 1.0.1's top was built with to this release's, over all pins
(``scripts/compare_views.py``; a constraint is compared at ideal edges and
over its whole table), is given below.

=========== ====== =============== ================ ================ ================ ================
Level       Corner Clock to output Setup, ideal     Setup, table     Hold, ideal      Hold, table
=========== ====== =============== ================ ================ ================ ================
quadrant    SS     -26.4 ps        +2.9 to +66.1    -26.6 to +109.2  -12.0 to +15.0   -50.5 to +47.4
quadrant    FF     -10.5 ps        +3.6 to +36.5    -13.1 to +66.5   -2.5 to +7.5     -28.9 to +25.8
l1_cache    SS     -40.8 ps        +29.4 to +69.6   +1.6 to +122.7   -21.2 to -0.1    -59.7 to +30.5
l1_cache    FF     -14.6 ps        +13.3 to +35.3   -1.6 to +72.4    -3.4 to +5.8     -31.6 to +22.1
final quad. SS     -29.6 ps        +7.9 to +64.1    -21.3 to +116.0  -14.7 to +10.2   -58.4 to +42.5
final quad. FF     -11.7 ps        +5.4 to +34.3    -11.1 to +70.5   -3.5 to +5.8     -34.8 to +23.9
=========== ====== =============== ================ ================ ================ ================

The clock tree path arcs moved with the clock to output: the quadrant's
from 149.2 to 175.8 ps to 124.3 to 149.3 ps at SS, the L1's from 226.4 to
292.9 ps to 186.8 to 252.1 ps.
