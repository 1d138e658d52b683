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
