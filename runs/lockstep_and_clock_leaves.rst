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

In the written netlist and SPEF of f32 each split leaf's new buffer and
its net had one name. Since commit 407bc97 the buffer is named after the
leaf's buffer (``clkbuf_leaf_43_clk_split`` drives
``clknet_leaf_43_clk_split``).

==== ============================================================== ==============================
Run  Change and outcome                                             Figures
==== ============================================================== ==============================
f33  The ECO of commit 407bc97 from f32's route stage (split names  round-1 database: sign-off
     mended). Round 1 as in f32: 59 leaves split, 94 hold           ``clocks`` alone 47.855 ps at
     buffers. Its reroute left the split halves of 25 sinks at up   TT, 0 of 3,199 pins over
     to 56.0 ps at the slow corner in the flow's timing, so round   60 ps; flow: setup +5.1 ps,
     2 split 45 leaves more (43 of them halves) and added 201 hold  hold -5.1 ps at FF, 56.60%
     buffers; stopped in round 2's detailed route                   utilization
f34  Commit a6210aa: one full round with the splits, then rounds    flow after the ECO: WNS 0,
     that route only the repair's nets (``ECO_REROUTE`` ``full      hold +4 ps at FF, 21,889
     incremental``). Round 1 equal to f33's; round 2 added 20 hold  cells, 56.66% utilization;
     buffers on 49 endpoints and routed 105 nets again; the loop    sign-off: SIGNOFF PASS
     ended after it with nothing left to repair
==== ============================================================== ==============================

The clocks check on f33's round-1 database ran through a copy of
``signoff/quadrant_final.toml`` outside the repository that named that
database; it is a measurement, not sign-off. The flow's slow-corner slew
and the sign-off's TT slew differ: the slowest leaf of that database in the
flow's timing, ``clknet_leaf_52_clk`` at 56.6 ps, stays under the sign-off's
worst pin of 47.855 ps at TT. f34 keeps round 1's clock wires; its flow
still counts 45 leaves over 45 ps at the slow corner (``slow_clock_leaves``),
the worst ``clknet_leaf_52_clk`` at 60.4 ps.

The utilization of f34 after routing, 56.66% of the core by the flow's
count (cells, macros and taps, fillers left out), misses the target of 56%
within 0.5 points by 0.16 points: the route stage was at 56.42%, the 59
splits and 114 hold buffers took the rest.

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
``make views-quadrant``        run q28: 19,215 cells after one ECO round, as q26; its
                               sign-off (a later day, without ``--record``): SIGNOFF
                               PASS, 29 checks, setup +11.6 ps at SS, hold +4.0 ps at
                               FF, as q26
``make views-quadrant_final``  run f32 (section 2): views at 07:56, on the netlist and
                               SPEF with the clashing names
``make gds-kalisz``            run k36: 18,551 cells after two ECO rounds (500 and 66
                               nets), as k35; GDS at 08:40; not signed off again
Sign-off of ``kalisz``, ``ir``  on k36, after q28's sign-off: open, as on k35: 2.068%
group alone                    on VSS and 1.9329% on VDD at ``u_l1`` (149.877 um, 50.5
                               and 50.9 um)
``make gds-kalisz_final``      stopped in its swap stage, since f32's views carry the
                               clashing names; the final top was built later as f35
                               (section 4)
============================== ========================================================

4 Final revision on the head's flow
===================================

The final quadrant (f34, commit a6210aa) and the final top (f35) were
built on the cache of section 3's base levels: ``make
views-quadrant_final`` from f32's route stage, and the final top's stages
(swap, eco, clean, gds) run one by one with the flow's own targets on
k36's routed database, so that the base levels' ECO stages, whose script
changed after commit bde6d7f in code that they do not run, were not run
again.

============================== ========================================================
Step                           Result
============================== ========================================================
``make views-quadrant_final``  run f34 (section 2): ECO 16:04 to 17:19, two
                               rounds; views at 17:32
Scan shift, final quadrant     SCAN PASS, 4 chains
Final top stages               run f35: 18,610 cells; flow after its ECO (one round):
                               WNS 0, hold +10 ps at FF, SLVT 10.6%; GDS at 18:32
Scan shift, final top          SCAN PASS, 3 chains
Sign-off of ``quadrant_final`` SIGNOFF PASS, 29 checks (17:32 to 19:32, -j 7): clock
with ``--record``              slew at TT 52.256 ps at
                               ``u_scores.g_mask[6].bucket[6]``, 0 of 3,199 pins over
                               60 ps; setup +14.7 ps at SS, hold +5.1 ps at FF; gate
                               simulation 24 of 24; 37 figures written to
                               ``runs/signoff.csv``
Sign-off of ``kalisz_final``   started 18:41 (-j 7), not ended when this record was
with ``--record``              written; passed by then: lock, design, placement,
                               grid, size, structure, crossings, parasitics,
                               electrical, slack (setup +23.0 ps at SS, hold +9.7 ps
                               at FF), corners, frozen, lvs, equiv, clocks,
                               constrained, exceptions, sdc, bench and macros
``make check-flat-final``      passed: setup +23.0 ps at SS, hold +5.1 ps at FF and
                               +22.9 ps at SS, boundary skew at most 53.7 ps (``u_l1``
                               at SS) and arrival at most 47.8 ps from the mean
``make check-select``          passed: 290.3 ps (quadrant, q28), 250.6 ps (final
                               quadrant, f34) at SS
``make measure-inputs-final``  passed: 340 items, none over 5 ps; worst 3.3 ps
                               optimistic and 3.8 ps pessimistic (``l1_cache``
                               ``scan_out`` at SS)
``make check-targets-final``   not run: it needs the final top's sign-off report;
                               run alone on the final quadrant's database after the
                               ECO (``TARGETS_STAGE=clean``), ``utilization/quadrant``
                               fails at 56.66%
============================== ========================================================

.. image:: img/quadrant_final_f34_routed.png

The final quadrant of run f34 after its ECO (picture of the eco stage).

.. image:: img/kalisz_final_f35_routed.png

The final top of run f35 after its ECO (picture of the eco stage).
