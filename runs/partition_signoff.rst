.. =============================================================================
.. partition_signoff.rst  Partitions at RTL freeze, through sign-off
.. =============================================================================

Partitions through sign-off
###########################

Runs q16 and l15 built both partitions from the frozen RTL (commit
fa1a60a) with the flow of commit ce0a93a, on four threads, through the new
extracted-wire repair stage (eco), GDS and the hand-off views. The signoff
command then ran every check on each.

1 Extracted-wire repair
=======================

The routed L1 of run l13 passed its flow reports but failed sign-off on
slew at 15 pins (up to 595 ps against 320 ps) and on hold by 18 ps at a
scan link. The detailed router had made some nets longer than the global
route promised. The eco stage repairs against the extracted wires and, if
any cell changed, routes the block again from scratch. In q16 it added one
hold buffer; in l15 two slew buffers and 38 hold buffers. The L1's new
wiring then left 43 pins over the slew limit by up to 38 ps, so one round
is not enough there.

2 Victim-tag supply
===================

The first quadrant sign-off (q13) measured 1.12% of static drop at the
victim-tag macros, over the level's 1% share. The macro grid now has its
own M5 straps at a fifth of the core pitch. Run q16 passes the drop check.

3 Results
=========

The sign-off figures are given below (slow corner for setup, fast for
hold, extracted wires, both modes).

======================== ================ ====================================
Check                    quadrant (q16)   l1_cache (l15)
======================== ================ ====================================
Setup                    pass             pass
Hold                     pass             -2.2 ps at FF, 13 endpoints
                                          (l2fill_data into the fill buffer)
Slew                     pass             43 pins over, worst 358 ps
Clocks, port skew        pass             pass
IR drop                  pass             pass
DRC, LVS, routing        pass             pass
Gate simulation          pass             pass
Equivalence, RTL match   pass             pass
Coverage, mutants        pass             pass
Verdict                  see README       OPEN (two pending rows)
======================== ================ ====================================

The flow's own reports of the final databases are given below.

==================== ============ ============
Figure               q16          l15
==================== ============ ============
Setup WNS (ns)       0.000        -0.010
Hold WNS, fast (ns)  +0.003       -0.002
Cells                19,454       26,220
Utilization          51.7%        55.0%
SLVT share           16.3%        3.0%
Router violations    0            0
Select slack (ns)    0.347        -
==================== ============ ============

Not checked here: the partitions inside the top (flat timing), which needs
the top's sign-off outputs.

4 Report excerpts
==================

The closing lines of the two sign-off runs:

::

   SIGNOFF PASS quadrant: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN l1_cache (not signed off): 25 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The worst L1 hold and slew items:

::

   fail hold/func/FF: -0.00222 ns (at least 0), l2fill_data[23] to u_fill_buffer.beat_data[23]$_SDFFE_PN0P_/D; 13 of 10110 endpoints miss, by 0.0
   fail slew/func/SS: 43 pins over; worst place4646/A 0.3583 ns (at most 0.32), place4649/A 0.3583 ns (at most 0.32)

5 Second round on the L1
========================

Three runs after l15 changed the L1's extracted-wire repair (flow of commit
d01449d). None of them has been signed off, and the views that the top
used come from l16.

Run l16 kept the fresh route of every wire and repaired with 20% of slew
margin and 15 ps of hold margin. The repair added 1,891 hold buffers, and
the fresh route still left 14 pins over the slew limit and SRAM data inputs
5 ps short of hold, because the clock wires to the SRAMs were routed anew
as well:

::

   u_fill_buffer.staging[0][133] -> u_data_array.g_macro[1].u_data.u_macro/wd_in[5]
   clock network delay 129.9 ps (flop), 178.9 ps (macro)     -5.0 ps slack (VIOLATED)
   place4646/A   320.00  363.52  -43.52 (VIOLATED)

The slew net is an OR5x1 with 14 loads, two of them 75 um away. Its slew
was 249 ps on the route before the repair, under the margin, and 363 ps on
the fresh route.

Run l17 routes only what the repair touched (incremental mode, two rounds,
10 ps of hold margin). The first round added 25 slew buffers and 479 hold
buffers and touched 990 nets, the second 4 and 20 and touched 46. The
detailed router stopped once on a scan-enable pin without an access point,
and that net was routed again:

::

   [ERROR DRT-1231] Pin u_return.ret_data\[981\]$_SDFFE_PN0P_/SE does not have access point
   eco: pin u_return.ret_data\[981\]$_SDFFE_PN0P_/SE without access, net net6561 routed again

The flow's report of l17 has no setup, hold or slew miss, but the router
left 130 violations between new wires and old ones (49 shorts, 47 cut
spacing, 18 end-of-line keep-out, 13 metal spacing, 3 end-of-line spacing):

============================ ============ ============ ============
Figure                       l15          l16          l17
============================ ============ ============ ============
Setup WNS (ns)               -0.010       -0.008       0.000
Hold WNS, fast (ns)          -0.002       -0.005       +0.007
Pins over the slew limit     43           14           0
Router violations            0            0            130
Cells                        26,220       28,096       26,708
Utilization                  55.0%        55.5%        55.1%
============================ ============ ============ ============

In a session of its own, on l17's database, the wires of the 126 nets named
in those violations were taken off and the router run again: the count went
from 829 to 62 to 43 to 0 in 20 minutes. The same step inside the repair's own
session (run l18, stopped) came back to the same 130 violations twice, so
it was taken out of the flow again. The clean-up has to run as a stage of
its own, after the repair.

Run l19 adds the clean stage to l17: in a session of its own it routed the
126 nets named in the violations again, and the router went from 829 to 62
to 43 to 0. The signoff command then gave:

::

   SIGNOFF PASS l1_cache: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

A first run on the same database failed only because the pending rows of
slew and hold had nothing left under them; the rows were removed and the
run made again.
