.. =============================================================================
.. lockstep_and_clock_leaves.rst  Final bench lockstep start; clock leaf splits
.. =============================================================================

Final bench lockstep start and the final quadrant's clock leaves
################################################################

1 Lockstep start of the final bench
===================================

Gate simulation of ``kalisz_final`` failed run ``test=random,seed=2,graded=random``
from its third random start on both netlists: at edge 25 (31.75 ns)
``apb_prdata`` of the final block differed from the base copy that the final
bench runs beside it. The bench runs ``pclk`` at 10.037 ns, and its first
rising edge comes half a period after the run's phase (6.95 ns), so the 30 ns
APB reset of that run holds two rising edges (11.97 and 22.01 ns). The APB
registers are cleared at the third edge after ``presetn`` falls (interface,
section 5.2), here 32.05 ns, after the release at 31.25 ns, and the lockstep
compared the ports from the release on, while each block's ``apb_prdata``
still held its start value.

The fault was seen again on the RTL alone, built with Verilator with
``--x-initial unique`` and run with ``+verilator+rand+reset+2`` and seeds 1
to 8 of ``+verilator+seed``: seeds 6 and 7 failed at edge 25 (once the final
block, once the base copy held a nonzero ``apb_prdata``), with a probe that
printed the synchronizer and ``apb_prdata`` of both blocks at every ``pclk``
edge. That build is a working copy outside the repository and not a check of
the project.

The lockstep now starts at the third ``pclk`` edge after ``presetn`` falls,
not counting an edge at the instant of the fall (``eco/final_bench.patch``,
``lockstep_start``). With the change the same RTL build passed seeds 1 to 12
(6,264 edges compared, none different). On the head:

=============================================== =======================================
Run                                             Result
=============================================== =======================================
``signoff run signoff/kalisz_final.toml         bench 16 of 16 items passed; the bench
--only bench --record``                         figures of ``kalisz_final`` in
                                                ``runs/signoff.csv`` renewed (5,969
                                                cycles, 250 evictions, rate n1 0.5,
                                                n2 0.4286); the rows before came from an
                                                older bench (4,291 cycles, 324
                                                evictions, n1 0.6)
``make function-kalisz_final``                  lock, design, bench, coverage and
                                                mutants passed (SIGNOFF PARTIAL, as the
                                                target runs those groups only);
                                                lockstep 5,945 to 34,265 edges a run
``make function-quadrant_final``                not run on the head
Gate simulation of ``kalisz_final``             not run: it needs the final quadrant's
                                                views, which run f31 has not yet written
=============================================== =======================================

2 Clock leaves of the final quadrant
====================================

Run f29 failed the sign-off's clock slew at TT on 16 pins of
``clknet_leaf_43_clk`` (67.1 ps against 60 ps; runs/mended_layout.rst,
section 2). The final quadrant's tree has 64 leaves of 50 sinks. The
flow's extracted wires of the routed database before the ECO (the route
stage, equal to f29's) put the leaves at 40.8 to 67.3 ps at the slow
corner, eight over 55 ps.

The ECO script (``eco.tcl``) now splits, in each full round, every leaf net
with a clock pin over ``ECO_CLOCK_SPLIT`` ps at the repair's corners: the
leaf buffer is swapped for the size of half its drive, a second buffer of
that size on the same input net is placed at the centre of the half of the
sinks farthest from the first, and that half moves to it. The rounds go on
while such a leaf is left, up to ``ECO_ROUNDS``.

==== ============================================================== ==============================
Run  Change and outcome                                             Figures
==== ============================================================== ==============================
f31a ``ECO_CLOCK_SPLIT`` 55 ps, a second BUFx12 for each split:     stopped after round 1
     round 1 split eight leaves; its reroute put seven other
     leaves of 50 sinks over 55 ps (up to 70.6 ps), the halves
     stayed at 21.6 to 33.7 ps. Eight such splits a round would
     pass the 0.08 points of utilization left within four rounds
f31  ``ECO_CLOCK_SPLIT`` 45 ps, two buffers of half the drive       running at this record's
     (BUFx12 to two BUFx6f): round 1 split 59 leaves, round 2       commit (round 4)
     seven, round 3 one
==== ============================================================== ==============================

The sign-off's ``clocks`` check was run alone (``--only clocks``) on copies
of f31's database after its first and second rounds, through a copy of
``signoff/quadrant_final.toml`` that named that database, outside the
repository. These are measurements, not sign-off:

============ ================================================================
Database     ``clocks`` (TT clock slew, every mode)
============ ================================================================
f31 round 1  passed: worst 47.855 ps at
             ``u_scores.g_mask[6].bucket[6]``, 0 of 3,199 pins over 60 ps
f31 round 2  passed: worst 38.059 ps at
             ``u_scoreboard.g_warp[4].entry_reg[13]``, 0 of 3,199 pins over
============ ================================================================

The flow's own figure after round 1 was at most 56.6 ps at the slow corner.
The 45 ps bound of the rounds is below the flow's spread, so the loop may
run to its fourth round.

3 Not yet done
==============

- Run f31's remaining rounds, views and the whole sign-off of the final
  quadrant (utilization after routing not yet measured).
- The final top on f31's views, its whole sign-off with ``--record``
  (gate simulation with the changed bench among it), and the final
  revision's own checks.
- ``make function-quadrant_final`` on the head.
