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

Run k9 moves those pins up, from the middle of the spine to 28 um above it
beside ``u_quad0``, where their wires can cross the quadrant on M6. Its
placement-stage estimate fell from 1,023 to 769; its global route had not
finished when this record was written. The top has no
routed database yet, so its GDS, its full sign-off run, flat timing and the
IR drop shared between levels are not done.
