.. =============================================================================
.. partition_utilization.rst  Later port cases and the partitions' utilization
.. =============================================================================

Later port cases and partition utilization
##########################################

The RTL of commit 2d9f1d2 was driven at the block's ports once more, and
two cases were found that share the causes of faults 1 and 2 of the
earlier record (runs/port_faults.rst). Both are mended. The mends and the
layout that followed put the L1 and the final quadrant above their
utilization targets, and the flow's clock stage was changed to bring both
back. This record gives the cases, the trials on the final quadrant's
placement and the runs.

1 Cases and mends
=================

The two cases are listed below.

==== ========================================== ====================================================
Case Seen at the ports on commit 2d9f1d2        Cause and mend
==== ========================================== ====================================================
1    Loads of a cached line returned 158 cycles The input queue held a load behind a waiting store
     after issue while a store to a line that   when 12 bits of their line addresses matched. It now
     agreed with it in bits 11:0 waited for an  compares all 37 bits (``l1_input_queue.sv``)
     L2 request queue entry
2    In the final revision, a warp at distance  The pair term also counted a load still at the
     2 with entry 2 set to 2 beside a saturated dispatch port, which the head's issue can leave
     quadrant: one line every 1.100 cycles      without a scoreboard entry. Only a load in the buffer
                                                that is clear of the scoreboard now counts
                                                (``quad_arbiter.sv`` and ``quadrant.sv`` in the final
                                                patch)
==== ========================================== ====================================================

2 Tests
=======

Each case has a test in the bench. Both were run on commit 2d9f1d2's RTL
with the new bench, where they failed, and on the mend, where they pass.

==== ======================== ============================================= ===============================
Case Run                      Test                                          On commit 2d9f1d2
==== ======================== ============================================= ===============================
1    ``l1_hazards``           With a store held behind the full L2 request  fail: 34 cycles against 10
                              queue, a hit to a line that differs from the  idle, with the store held
                              store's in bit 12 returns at its idle latency behind 0 others
2    ``vta_storm`` (final,    Warp 5 at distance 2 with entry 2 set to 2    fail: 100 lines in 110 cycles,
     ``graded=scoreboard``)   beside quadrant 1 with all 16 warps           warp 5 at 2 5 2 2
                              streaming: a line in each of 110 cycles, and
                              at least 39 of warp 5's
==== ======================== ============================================= ===============================

On the mend, case 2's test gives 110 lines in 110 cycles with warp 5 at
gaps 2 4 2 3. Without the dispatch-port term, the sustained run's lone warp
with entry 2 issues its bursts of four 2, 3 and 2 cycles apart
(``graded_rate_n2`` 0.4286 against 0.5), and that run now expects the
pattern that the interface document (section 3.5) states.

3 Final quadrant utilization
============================

Run f25 signed the final quadrant off at 57.6% utilization against its
target of 56% plus or minus 0.5. The placement on the mended RTL held
3,015.5 um2 of cells (55.9%), and the clock stage added 1.8 points. Trials
of the clock stage were run on that placement, which is the placement of
run f26, and read after the hold repair.

======= ================================================== ======== ======= ===========
Trial   Change                                             Clock    Hold    Utilization
                                                           buffers  buffers
======= ================================================== ======== ======= ===========
C0      The flow as it stood                               338      312     57.70%
C1      Leaves of up to 30 sinks within 80 um              120      292     56.79%
C2      Up to 40 sinks within 100 um                       93       259     56.64%
C3      Up to 50 sinks within 120 um                       77       261     56.58%
C5      C3, input port buffers in RVT                      77       240     56.55%
C9      C3, HB1xp67 allowed in the hold repair             77       248     56.50%
C11     C9, input buffers with 100 ps of setup slack as    77       144     56.39%
        HB2xp67 (102 of 164)
C12     C9, the same from 40 ps of slack (163 of 164)      77       96      56.34%
======= ================================================== ======== ======= ===========

The slowest clock pin at SS is 18.2 ps in C0, 33.8 ps in C1, 41.9 ps in
C2 and 51.6 ps in C3 and C12, against a sign-off limit of 60 ps at TT.
Most hold buffers of C0 sat between an input port and its port buffer:
the inputs may change at the mean clock edge (quadrant constraints), so
nearly every port register needs more delay than the port buffer gives.

Other trials were rejected. A hold margin of 0 instead of 5 ps gave 56.43%
(C6) but only moves the repair to later stages. All four HB cells in the
hold repair gave 56.52% with -7 ps of setup and -4 ps of hold left (C7).
Synthesis for area (``ABC_AREA``) gave 56.0% at placement against 55.9%,
because the placement repair made up for the slower netlist. Placement
without the resizer's changes kept (``-keep_resize_below_overflow 0``) gave
60.0%. Holding the warp buffer's lines inverted, so that the flops' QN
outputs need no inverter, removed 513 inverters but added 1,191 other
cells, 56.5% at placement.

The flow takes C12 with a threshold of 50 ps (``partition_cts.tcl``, set
for the final quadrant in the flow's makefile). The L1 takes the input
hold cells and HB1xp67 only, because its clock tree was already tuned for
its far sinks (run l29).

4 Runs
======

The runs below were made on this commit's RTL, each with ``make
views-l1_cache`` or ``make views-quadrant_final``.

==== ============== ============================================================= ==========================
Run  Level          Outcome                                                       Figures
==== ============== ============================================================= ==========================
l30  l1_cache       The flow as it stood: 2,536 hold buffers after CTS, 56.6%      above the 56.5% limit
                    after routing, stopped in its ECO
l31  l1_cache       Input hold cells (330 port buffers to HB2xp67): 56.26% after   setup +8.9 ps, hold +3.1
                    routing, 56.46% after the ECO; ``signoff run --record``:       ps, 77.15 mW
                    SIGNOFF PASS (28 checks)
f26  quadrant_final Clusters and input hold cells: 56.34% after CTS, 56.42% after  WNS 0, hold -0.1 ps at FF
                    routing; one ECO round left a scan input 0.1 ps short of hold  after the ECO
f26b quadrant_final f26's ECO with two rounds: hold +4 ps, 56.49% after the ECO,   WNS -2 ps, not signed off
                    21,741 cells
==== ============== ============================================================= ==========================

The utilization figures are the placed cell, tap and macro area over the
core area, read from each stage's database. Run l31's hold of -0.2 ps at FF
in the flow's timing (``rst_n`` to ``core_rst_n``) read +3.1 ps in
sign-off. Run f26b has not been through ``signoff run``, its setup miss is
not repaired; the runs that followed it, the tops among them, are in
the record of the mended layout (runs/mended_layout.rst).

.. image:: img/l1_cache_l31_routed.png
   :alt: Routed L1, run l31

