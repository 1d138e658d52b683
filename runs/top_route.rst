.. =============================================================================
.. top_route.rst  Top-level global route and the spine
.. =============================================================================

Top-level global route
######################

Review finding R12 asks whether the spine between the quadrants and the L1
can carry the top's wiring. It was judged at the top's global route in runs
k6 to k8.

1 Cause
=======

Run k6 placed the top on the routed partitions' views, whose abstracts
blocked M1 to M6 over every partition. The placement-stage global route
overflowed by 131,916, in the spine and in gcells of zero capacity inside
the partitions next to it:

::

   M2   377108   214098   56.77%   10 /  2 / 54526
   M3   468308   261855   55.92%    2 / 10 / 41236
   ...
   Total                             25 / 27 / 131916

The spine is 12 um high, the most that a channel may be, and every wire
between the quadrants' south pins, the L1's north pins and the top's own
logic runs along it on M2, M4 and M6. A cut across it near the middle of
the die meets more such wires than its horizontal tracks hold. The routed
quadrant used 0.16% of M6, so its signals now stop at M5, and its abstract
leaves M6 open apart from the supply straps. The top can then run its
horizontal wires over the quadrants.

2 Results
=========

The overflow at each step is given below.

================================================ ======= ==============
Run                                              Stage   Overflow
================================================ ======= ==============
k6, every partition layer blocked                place   131,916
k7, M6 open over the quadrants, derating 0.25    place   134
k8, as k7, final views                           place   1,023
k8, derating 0.15                                route   60
k9, APB and scan pins moved up beside u_quad0    place   769
================================================ ======= ==============

Run k8 stopped at its global route (GRT-0116). Its clock tree met setup
and hold with ideal wires (WNS 0.000 ns, hold +0.005 ns at FF). Almost all
of the 60 remaining overflow lies at the west end of the spine, in the
edge band beside the L1, where the APB and scan pins spread 30 um below the
spine's middle and their nets turn into the spine:

::

   4.5600 95.1900  H capacity:0 usage:1 overflow:1 net:cfg_wdata[22]
   1.7100 99.1800  V capacity:25 usage:27 overflow:2 ...

Run k9 moved those pins up, from the middle of the spine to 28 um above it
beside ``u_quad0``, where their wires can cross the quadrant on M6. Its
placement-stage estimate fell from 1,023 to 769.

3 Detours and the throttle
==========================

The global route of k9 ended without overflow, but only after 49 rounds of
rerouting, and timing with its wires was far off:

::

   [INFO GRT-0303] Global routing runtime = 00:28:03
   route metrics: level kalisz stage route_grt wns_ns -4.328 tns_ns -377.115
                  hold_slow_ns -0.147 hold_fast_ns -0.184 ... overflow 0

One net of 108 um between its pins had 1,270 um of route guides. It left
the spine, ran round the west, south and east edges of the die and came
back. The router had pushed such nets out of the spine, whose horizontal
tracks were full, so the run was stopped. A count of the nets that cross
the middle of the spine found 750. Of those, 502 joined top cells only, and
414 of them fed only the throttle's registers: its suffix sums, an adder
network of about 12,000 cells, lay spread along the whole spine.

The floorplan gives the throttle the corner beside the L1, so the top's
placement now moves it there (the flow description, section 5). The
placer's own regions diverged twice (GPL-0305 at densities 0.6 and 0.7,
GPL-0307 with and without timing-driven mode), so the move is done in two
incremental passes of the placer. Each step was judged by the
placement-stage estimate at a derating of 0.25:

======================================================== ============ =======
Run                                                      Spine middle Overflow
======================================================== ============ =======
k9, throttle free                                        750 nets     769
k10, throttle moved (scaled onto the corner)             670 nets     stopped
k11, with the register file's read multiplexer           456 nets     245,255
k13, strip folded into the corner                        456 nets     31,776
k14, repair buffers over the L1 moved up to the spine    about 450    5,733
======================================================== ============ =======

In k10 the throttle's register file stayed in the spine, and its read
multiplexer alone put 257 nets across the spine's middle. In k11 the
throttle's order along the spine was lost when each axis was scaled onto
the corner, and its nets grew so long that the corner overflowed. Folding
the strip kept neighbours together (k13). The rest of k13's overflow lay
over the L1: the repair had put buffers of nets between the corner and the
west end of the spine onto their straight line, over the L1, and the
legalizer moved them to the edge band under it, from where their wires
could only go round the L1. Those buffers now move straight up into the
spine before legalization (k14). What k14 left lay in the corner's
northern half, mostly on M3 (vertical): the throttle's own wiring, with
the 322 L2 nets that cross the corner from the L1's east pins. The corner
of 42 um by 96 um held the throttle's cells at 42% of its area.

Run k15 widened the channels between the quadrants from 6 um to the 12 um
limit, which widened the die and the corner by 18 um, and spread the
throttle over the whole corner at a density of 0.45. Its estimate fell to
344, all of it on two nets that crossed the L1 on M3, and its global route
ended without overflow after 4 minutes, with a WNS of -0.631 ns before
repair.

4 Pin access and the return gate
================================

The detailed router of k15 stopped at once:

::

   [ERROR DRT-0073] No access point for u_l1/cfg_addr[0] (l1_cache).

The L1 stood at x = 3.000 um, which is not a multiple of the 48 nm pitch of
M5, so its north pins (on M5, on the L1's own tracks) fell half a track off
the top's. Every partition now stands on a multiple of the M5 and M4 pitch
(run k16).

Run k16 then reached the detailed router, but its worst path was
``ret_valid``, at -0.574 ns after global route:

::

   u_l1/ret_valid (l1_cache)      cap 59.2 fF   458.4 ps
   _28851_/Y (AND2x2_ASAP7_75t_R) cap 58.3 fF   459.0 ps
   output1774/Y (BUFx2_ASAP7_75t_L)             531.8 ps
   -574.2   slack (VIOLATED)

The port is gated by the top's ``core_active``, and the AND gate had been
placed over the L1, so the buffer step had moved it up into the spine: both
the L1's return pin and the port lie under the L1, and their wires went
round it. A cell over the L1 now moves down to the edge band under it when
more of the pins that it joins lie there (run k17), and the run was
stopped.

5 The detailed router in the corner
===================================

Run k17 placed and routed with the return gate under the L1. Its global
route ended without overflow in 4 minutes (3.5 minutes again after the
repair), with a WNS of -0.107 ns before repair and a hold WNS of -0.019 ns
at FF. The detailed router did not converge:

::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 30110.
   [INFO DRT-0199]   Number of violations = 19272.
   [INFO DRT-0199]   Number of violations = 18665.

Each round took 7 to 9 minutes, so the run was stopped. A second route of
the same global route, stopped after one round, wrote its violations out.
Of 19,614, about 17,000 lay in the northern half of the throttle's corner,
mostly end-of-line keep-out, shorts and spacing on M2 to M4. The placement
picture (``runs/img/kalisz_k17_placed.png``) showed why: the strip had
been folded by coordinates, and since most of the throttle had lain in the
spine's 12 um, its cells stood in dense bands with empty rows between them,
which the placer's incremental pass did not spread.

Run k18 folds the strip by rank, so that the cells fill the corner evenly
(``runs/img/kalisz_k18_placed.png``). Its placement estimate is 172, as
k17's was (173), but the detailed router converged:

::

   [INFO DRT-0199]   Number of violations = 9307.
   [INFO DRT-0199]   Number of violations = 1905.
   [INFO DRT-0199]   Number of violations = 1279.
   [INFO DRT-0199]   Number of violations = 66.
   ...
   [INFO DRT-0199]   Number of violations = 0.

6 Results
=========

The top's figures at each step are given below (the flow's own reports,
slow corner for setup, fast for hold).

========================= ============ ============ ============
Figure                    k9           k17          k18
========================= ============ ============ ============
Global route overflow     0 (detours)  0            0
Global route time (min)   28           4            4
Setup WNS at global route -4.328       -0.107       -0.151
Router violations         not routed   18,665       0
                                       (stopped)
Setup WNS, routed (ns)    -            -            0.000
Hold WNS, routed, FF (ns) -            -            -0.005
Cells                     17,022       17,584       17,662
========================= ============ ============ ============

Run k18 ran with the L1's views of run l16, whose abstract blocks the same
layers as the final L1's; its extracted-wire repair reads the final L1's
views. The routed top is shown in ``runs/img/kalisz_routed.png``. Its
extracted-wire repair, in two incremental rounds, touched 513 and then 40
nets; the router went from 4,103 to 0 violations in the first round. The
repaired top has WNS 0.000 ns, hold +0.010 ns at FF, no slew miss and no
router violation in the flow's own report (17,847 cells), the clean stage
passed it on unchanged, and its GDS was written. Its full sign-off run,
flat timing and the IR drop shared between levels had not been run when
this record was written.
