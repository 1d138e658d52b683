.. =============================================================================
.. lockstep_and_clock_leaves.rst  Final bench lockstep start; clock leaf splits
.. =============================================================================

Final bench lockstep start and the final quadrant's clock leaves
################################################################

1 Lockstep start of the final bench
===================================

The final bench compares the final block's ports with the base copy that it
runs beside it (``eco/final_bench.patch``). The APB registers are cleared at
the third ``pclk`` edge after ``presetn`` falls (interface, section 5.2),
which with ``pclk`` slower than 10 ns can come after a reset of the minimum
length has ended; until then ``apb_prdata`` holds each block's start value.
The comparison therefore starts at that edge (``lockstep_start``), not at
the release of the reset. Run ``test=random,seed=2,graded=random`` of the
gate simulation (``pclk`` 10.037 ns, phase 6.95 ns) has a 30 ns APB reset
that holds two rising edges, so its third edge (32.05 ns) comes after the
release (31.25 ns).

The RTL was built with Verilator (``--x-initial unique``, run with
``+verilator+rand+reset+2`` and seeds 1 to 12 of ``+verilator+seed``) with
and without that start: without it seeds 6 and 7 failed at edge 25 on
``apb_prdata``, with it all 12 passed (6,264 edges compared, none
different). That build is a working copy outside the repository and not a
check of the project.

=============================================== =======================================
Run                                             Result
=============================================== =======================================
Sign-off of ``kalisz_final``, bench group alone bench 16 of 16 items passed; the bench
with ``--record`` (commit f3545bd)              figures of ``kalisz_final`` in
                                                ``runs/signoff.csv``: 5,969 cycles, 250
                                                evictions, rate n1 0.5, n2 0.4286
``make function-kalisz_final`` (commit f3545bd) lock, design, bench, coverage and
                                                mutants passed (SIGNOFF PARTIAL, as the
                                                target runs those groups only);
                                                lockstep 5,945 to 34,265 edges a run
``make function-quadrant_final`` (commit        lock, design, bench (15 of 15),
bde6d7f)                                        coverage and mutants passed (SIGNOFF
                                                PARTIAL, as above)
=============================================== =======================================

The ``gatesim`` group of ``kalisz_final`` alone, on the head's bench and the
top's synthesized netlist, passed all 12 runs of that netlist, among them
``test=random,seed=2,graded=random`` with every random start (seed 3: 6,264
edges compared, none different). Its runs on the final netlist did not
build, since the final top was not laid out (12 of 13 items).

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
f31  ``ECO_CLOCK_SPLIT`` 45 ps, two buffers of half the drive       did not finish: its machine
     (BUFx12 to two BUFx6f): round 1 split 59 leaves, round 2       stopped in round 4
     seven, round 3 one
f32  The same flow from an empty ``build/`` (commit bde6d7f, final  flow's timing after round 4:
     quadrant synthesized, placed and routed again): routed with    WNS -6 ps, hold +5 ps at FF,
     WNS 0 and no violation in the flow's timing; round 1 split     21,959 cells, 56.8%
     59 leaves, round 2 seven, round 3 one, round 4 none, as in     utilization, two leaves over
     f31. The rounds added 94, 89, 17 and 2 hold buffers. Each      45 ps; sign-off stopped on
     new buffer had the name of its net, so the sign-off could      the names (below)
     not read the netlist, and the ECO's later rounds read the
     split nets without parasitics (commit 407bc97 mends the
     names)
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

``signoff run signoff/quadrant_final.toml --record`` on f32 was stopped
after about an hour, with these groups ended (its ``record`` check did not run
and ``runs/signoff.csv`` is unchanged):

================================ ================================================
Group                            Result on f32
================================ ================================================
``rtl``, ``structure``,          error: Yosys refused the netlist, which declares
``crossings``, ``equiv``,        a wire and a cell of one name
``power``, ``ir``, ``frozen``    (``clknet_leaf_0_clk_split``)
``parasitics``                   FAIL at SS, TT and FF: 67 of 22,182 loaded nets,
                                 the split nets, have no or partial parasitics
``clocks``                       passed (10 of 10), but on the 67 split nets
                                 without their wires, so the TT slew of half the
                                 leaves is not measured
``slack``, ``electrical``,       passed
``corners``, ``lvs``,
``routing``, ``sdc``,
``constrained``,
``exceptions``, ``placement``,
``grid``, ``macros``, ``size``,
``bench``, ``lock``, ``design``
================================ ================================================

In the written netlist and SPEF each split leaf's new buffer and its net
had one name. Commit 407bc97 names the buffer after the leaf's buffer; on a
copy of f32's database two splits of one leaf then gave distinct names, and
with the 67 old buffers renamed the netlist read in Yosys without error. No
ECO has run with the change.

3 Rebuild from an empty build/
==============================

From 02:10 on the day of this record, the levels were built again from an
empty ``build/`` with the flow of commit bde6d7f, on 15 cores:

============================== ========================================================
Step                           Result
============================== ========================================================
``make views-l1_cache``        run l32: 28,189 cells after the ECO (three rounds), as
                               l31; views at 05:34
Sign-off of ``l1_cache``       SIGNOFF PASS, 29 checks; setup +8.857 ps at SS, hold
                               +3.112 ps at FF, as l31; the ``record`` check found every
                               figure within its bound of ``runs/signoff.csv``
``make views-quadrant``        run q28: 19,215 cells after one ECO round, as q26; not
                               signed off again
``make views-quadrant_final``  run f32 (section 2): views at 07:56, on the netlist and
                               SPEF with the clashing names
``make gds-kalisz``            run k36: 18,551 cells after two ECO rounds (500 and 66
                               nets), as k35; GDS at 08:40; not signed off again
Sign-off of ``kalisz``, ``ir``  not run: the check needs the base quadrant's sign-off
group alone                    report, and the base quadrant was not signed off again
                               in this rebuild
``make gds-kalisz_final``      stopped in its swap stage, since f32's views carry the
                               clashing names
============================== ========================================================

4 Not yet done
==============

- The final quadrant again with commit 407bc97 (ECO, views, and its whole
  sign-off with ``--record``), and its utilization after routing: f32's
  flow put it at 56.8%, over the 56.5% that the target allows, after 202
  hold buffers whose repair timed the split nets without their wires.
- The final top on that quadrant's views, its whole sign-off with
  ``--record`` (gate simulation with the changed bench among it), and the
  final revision's own checks.
