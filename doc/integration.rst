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

From the instant ``rst_n`` falls, all ``dispN_ready`` bits, ``ret_valid``,
``l2req_valid`` and ``l2fill_ready`` are low. They follow ``rst_n``
asynchronously, so the chip's timing must treat the path from ``rst_n`` to
these outputs as asynchronous. ``l2req_valid`` can therefore fall without
``l2req_ready``, and the fabric must accept a request withdrawn in this way.
After release the block clears the valid bits in its tag, owner and
victim-tag memories and keeps its ports closed until that is done, at most
80 ``clk`` cycles. The front end may keep offering its operations, which are
accepted once the ports open.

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
workload run is given below (runs q19, l23 and k25 of release 1.0.1, the
final quadrant's from run f6).

=============== =========== =================================================
Level           Power (mW)  Static drop, own grid
=============== =========== =================================================
``quadrant``    12.9        0.60% (VDD)
final quadrant  13.0        0.60% (VDD)
``l1_cache``    76.4        0.65%
``kalisz``      132.0       own cells 0.23% VDD, 0.20% VSS; through the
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

The Liberty views are timing models written by OpenSTA's
``write_timing_model`` from each level's routed netlist and extracted
wires. The chip's timing of the block rests on them, so the properties
below must be allowed for.

9.1 Contents
------------

The contents of every level's views are given below.

============================== ================================================
Property                       In the views
============================== ================================================
Setup and hold at inputs       one scalar value a pin and edge, with no
                               input-transition index
Clock to output                indexed by output load only (1.44 to 92.16 fF),
                               not by the clock pin's transition
Clock insertion                scalar clock tree path arcs of ``clk``,
                               which do not match the registers' arrivals
                               (section 9.2)
Resets                         no arcs on ``rst_n`` and ``presetn``, which
                               are synchronized inside (section 2)
Input drivers                  none: every input, ``clk`` included, takes an
                               ideal edge
OCV derate                     none (a view written with the SDC's 5% derate
                               set to 1.0 is identical)
Mode                           function mode (``scan_mode`` at 0)
Power                          none, see section 6
Area                           a figure well below the outline (2,925.6 um2
                               for the quadrant, whose outline is 6,089.5
                               um2); the LEF gives the outline
Slew and load limits           none on any pin
============================== ================================================

The chip must therefore apply its own OCV derate to the block's arcs, as
to any cell, and keep the loads on the block's outputs within the tables.
The block was signed off with 5 fF on every output.

9.2 Inputs
----------

A scalar constraint is taken with an ideal edge at the pin, so the chip's
timing does not see the delay that a slow edge adds in the block's first
stage. The top's own view is also written on its partitions' views, whose
constraints are scalar too, so it does not see the slow edges that the top's
long wires give the partitions' first cells. ``make measure-inputs`` times
each group of the top's inputs from the clock edge at its clock pin, with
no input delay, once flat through the partitions and once on the
partitions' hand-off views as the top's view is written. The worst slack
at SS of release 1.0.1's build is given below. A setup slack is the latest
arrival after the clock edge that the block allows, and a negative hold
slack is the earliest arrival that it needs.

============ ====== ========= ========= ========= ========= ========= ==========
Group        Check  Flat,     Flat,     Flat,     Flat,     Flat,     Views,
                    0 ps      50 ps     100 ps    200 ps    ``BUFx2`` 0 ps
============ ====== ========= ========= ========= ========= ========= ==========
``disp*``    setup  1129.3    1116.5    1109.7    1101.0    1123.4    1140.0
``disp*``    hold   -321.5    -308.6    -300.2    -288.3    -317.2    -280.0
l2req_ready  setup  1072.3    1059.9    1053.3    1043.8    1066.5    1123.5
l2req_ready  hold   -173.7    -160.9    -152.5    -143.1    -169.6    -170.6
``l2fill*``  setup  1221.8    1207.7    1197.8    1183.3    1216.5    1272.8
``l2fill*``  hold   -228.2    -216.5    -210.2    -201.8    -223.9    -226.9
``apb_*``    setup  9487.5    9475.1    9468.5    9460.1    9481.6    9487.5
``apb_*``    hold   -29.6     -16.6     -8.1      3.9       -25.5     -29.6
============ ====== ========= ========= ========= ========= ========= ==========

Against flat timing at an ideal edge, the view-based timing allows
51 ps more setup at ``l2req_ready`` and ``l2fill*`` and 11 ps more at
``disp*``, and 42 ps less hold at ``disp*``. At FF the setup differences
are 28 ps (``l2req_ready``), 11 ps (``l2fill*``) and 12 ps (``disp*``), and
the hold difference at ``disp*`` is 23 ps. The ``apb_*`` inputs reach only
the top's own registers, and both sessions agree there. A transition of
100 ps at the pin costs 19 to 24 ps of setup at SS and gives 18 to 21 ps
of hold.

The same cause was seen inside the block. In run k23 the top's timing
through the L1's view gave +78.2 ps of setup at SS on the paths from
``l2req_ready`` into the L1's L2 request queue, where flat timing gave
-14.2 ps, a gap of 92.4 ps from the slow edge of the top's long wire at the
L1's first buffer. The top's repair now times ``l2req_ready`` 100 ps later
than its budget, and flat setup there is +17.0 ps.

The chip should therefore keep the margins below at the block's inputs when
it times them with the ``kalisz`` views, for transitions of up to 100 ps at
the pins. Slower transitions need 10 ps more setup margin for each further
50 ps.

============================ =================== ==================
Inputs                       Setup margin (SS)   Hold margin
============================ =================== ==================
``l2req_ready``, ``l2fill*`` 75 ps               5 ps
``disp*``                    35 ps               42 ps (SS), 23 ps
                                                 (FF)
``apb_*``                    25 ps               none
============================ =================== ==================

The clock tree path arcs of ``clk`` in the top's view (114 to 373 ps at SS,
71 to 73 ps at FF) do not match the registers' arrivals in flat timing
(a mean of 344.0 ps at SS and 217.8 ps at FF, ``make measure-inputs``).
The chip's clock tree should be balanced to the flat figures.

9.3 Views of the build
----------------------

The top was built and signed off with views that a session with the SDC's
``BUFx2`` driving cell wrote. OpenSTA keeps that driver in the model, the
clock's included, so those views differ from the hand-off views as below.
Release 1.0 delivered views of that kind. The figures are the views' arcs
less the hand-off views' arcs (``scripts/compare_views.py`` on the build of
release 1.0.1).

=========== ====== ================ ================== ==================
Level       Corner Clock to output  Setup constraints  Hold constraints
=========== ====== ================ ================== ==================
quadrant    SS     +26.4 ps         -19.7 to -5.3 ps   +7.6 to +21.8 ps
quadrant    FF     +10.5 ps         -7.5 to -2.2 ps    +3.0 to +8.3 ps
l1_cache    SS     +40.8 ps         -34.3 to -21.4 ps  +24.4 to +36.1 ps
l1_cache    FF     +14.6 ps         -11.9 to -6.6 ps   +7.6 to +12.4 ps
kalisz      SS     +10.9 to +51.4   -37.9 to -3.3 ps   +5.4 to +42.1 ps
kalisz      FF     +4.9 to +19.4    -13.5 to -1.8 ps   +2.4 to +15.0 ps
final quad. SS     +29.6 ps         -23.2 to -10.1 ps  +12.2 to +25.1 ps
final quad. FF     +11.7 ps         -8.7 to -3.9 ps    +4.6 to +9.5 ps
=========== ====== ================ ================== ==================

The final top's views differ from its hand-off views as the base top's do,
within 0.6 ps.

In the top's timing, the partitions' outputs therefore arrive later than
they do, which makes hold at the top's registers look better, and the
partitions' setup constraints look smaller. Flat timing reads no view, and
it passes setup and hold at both corners over the whole hierarchy
(``make check-flat``). Only the hand-off views go to the chip.

