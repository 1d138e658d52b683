.. =============================================================================
.. mended_layout.rst  Layout and sign-off of both revisions on the mended RTL
.. =============================================================================

Layout and sign-off of the mended RTL
#####################################

The RTL of commit 4c36530 holds the mends of the earlier records
(runs/port_faults.rst and runs/partition_utilization.rst). This record gives
the runs that laid out every level of both revisions on that RTL, from an
empty ``build/``, with ``make views-l1_cache``, ``make views-quadrant``,
``make views-quadrant_final``, ``make gds-kalisz`` and ``make
gds-kalisz_final``, each partition on 4 threads and each top on 8, and the
sign-off and own checks on their results. The RTL is unchanged from commit
4c36530; the flow changed as section 2 says.

1 Partitions of the base revision
=================================

``make views-l1_cache`` and ``make views-quadrant`` rebuilt runs l31 and q26
from the committed files. ``signoff run --record`` gave SIGNOFF PASS on both
(28 checks each) with the figures of those runs, so ``runs/signoff.csv`` did
not change for the two levels:

=========== =========================== ===========================
Figure      l1_cache (l31)              quadrant (q26)
=========== =========================== ===========================
Setup at SS +8.9 ps                     +11.6 ps
Hold at FF  +3.1 ps                     +4.0 ps
Power       77.15 mW                    12.94 mW
Cells       28,189                      19,215
Utilization 56.46%                      51.87%
=========== =========================== ===========================

2 Final quadrant
================

Run f26b had ended its second ECO round with ``u_arbiter.iss_line[20]``
2.4 ps short of setup at its output. The final quadrant's ECO now aims 10 ps
past zero (``ECO_SETUP_MARGIN``, as in the L1's ECO) and may run three
rounds.

==== ======================================================== ==========================
Run  Change and outcome                                       Figures
==== ======================================================== ==========================
f27  Setup margin of 10 ps, full reroute: the second round's  stopped in the ECO
     hold repair legalized its buffers among the fillers   
     of the first round and stopped (DPL-0036 on four
     registers)
f28  Only the touched nets routed again (incremental): the    stopped in the ECO
     second round's ``repair_design`` stopped on a net whose
     global route no longer reached both pins (RSZ-0074)
f29  Full reroute, fillers taken out before each round's      WNS 0, hold +4 ps at FF,
     repair (``ECO_FILLERS_FIRST``): two rounds, no router    21,744 cells, 56.5%
     violation, no slew miss; sign-off fails ``clocks``
==== ======================================================== ==========================

``signoff run signoff/quadrant_final.toml --record`` on f29 failed
``clocks``: 16 of 3,199 clock pins see more than 60 ps of slew at TT, the
worst 67.1 ps at ``u_buffer.slot_reg[137]``. The tree's leaves hold up to
50 sinks within 120 um (runs/partition_utilization.rst, section 3), and
each full ECO round routes the clock wires again. All 16 pins, and the
23 over 55 ps, hang on one leaf net, ``clknet_leaf_43_clk``, whose BUFx12
drives 50 registers of the warp buffer and the scoreboard. Timed again on
the sign-off's TT parasitics with that buffer replaced in the session
alone, a BUFx16f left 9 pins over 60 ps (62.9 ps) and a BUFx24 6 (61.3
ps): the leaf's wire, not its driver, sets the slew, so the repair must
move sinks off that leaf. That repair is not done.

``ECO_FILLERS_FIRST`` is a setting of the ECO script (``eco.tcl``) that only
the final quadrant sets; without it a full round runs as before. Under the
changed script the base quadrant's ECO made q26's database again: the
components, nets and special nets of its DEF equal those of the DEF that
q26's sign-off read, and its views equal, byte for byte, the views that the
base top was built on (the top's floorplan input hash is unchanged). The
L1's and the tops' ECOs take the incremental rounds, which the change does
not touch. The L1's ECO was run again under the changed script on a copy of
its routed database (section 5).

3 Base top
==========

Run k35 is ``make gds-kalisz`` on the views of l31 and q26. After detailed
routing it held WNS -2 ps and hold +1 ps at FF in the flow's timing; its ECO
ran two incremental rounds (500 and 66 nets) and ended with WNS 0, hold +9 ps
at FF, 18,551 cells, no router violation and no slew miss. The ECO stage
ran under the script before the change of section 2; its last line failed
once the script file had been edited under it, after the stage had written
its results, and the stage's input hash was then written by hand.

``signoff run signoff/kalisz.toml --record`` gave SIGNOFF OPEN: 28 checks
passed and ``ir`` stayed open, as in release 1.0.2, on the pending row
``kalisz:ir`` ('tool:'): 1.933% on VDD and 2.068% on VSS at ``u_l1``
(149.877, 50.9 and 50.5 um).

=============================== =============== ===============
Figure                          Release 1.0.2   k35
=============================== =============== ===============
Setup at SS                     +37.9 ps        +21.5 ps
Hold at FF                      +9.3 ps         +9.2 ps
Power                           132.08 mW       133.22 mW
Placed cells                    18,855          18,551
=============================== =============== ===============

.. image:: img/kalisz_k35_routed.png
   :alt: Routed base top, run k35

4 Final top
===========

Run f30 is ``make gds-kalisz_final``: k35's routed database under the views
of f29 and l31. The clock ECO put 32 tree buffers ahead of 132 throttle
message and probe registers (``ECO_CLOCK_DELAYS``, unchanged). The final
quadrant's outputs leave 6 to 34 ps later at SS than the base quadrant's
(clock to ``score_decay_warp[0]`` at the smallest load 298.8 ps against
264.5 ps), so the delays stand. After the swap the flow's timing held WNS 0
and hold -4 ps at FF; one ECO round (55 nets) ended with WNS 0, hold +10 ps
at FF, 18,611 cells and no router violation. It has not been signed off:
its whole sign-off run needs a final quadrant that passes.

.. image:: img/kalisz_final_f30_routed.png
   :alt: Routed final top, run f30

5 Sign-off and own checks
=========================

Each sign-off ran as ``signoff run signoff/LEVEL.toml --record``. The own
checks ran on the sign-off outputs of the runs above.

==================================== ===================================================
Check                                Result
==================================== ===================================================
``signoff/quadrant.toml``            SIGNOFF PASS, 28 checks (q26)
``signoff/l1_cache.toml``            SIGNOFF PASS, 28 checks (l31)
``signoff/kalisz.toml``              SIGNOFF OPEN, 28 checks passed, ``ir`` open (k35)
``signoff/quadrant_final.toml``      SIGNOFF FAIL on ``clocks`` alone, 28 checks
                                     passed: clock slew at TT 67.097 ps at
                                     ``u_buffer.slot_reg[137]``, 16 of 3,199 pins over
                                     60 ps (f29); setup +2.5 ps at SS, hold +3.7 ps at
                                     FF, 11.83 mW, mutants 26 of 30 and 16 of 20
``signoff/kalisz_final.toml``        partial run (``--only``), 17 checks passed, among
                                     them ``slack`` (+22.9 ps, hold +9.7 ps),
                                     ``clocks``, ``electrical`` and ``frozen`` (f30)
``make check-flat``                  FAIL on one item: hold at SS -0.4 ps from
                                     ``scan_in[23]`` to ``u_fanout.quad_ins_line[5]``
                                     (SI), a register clocked at 393.7 ps against the
                                     mean of 356.5 ps; setup +21.5 ps at SS, hold +2.1
                                     ps at FF, boundary skew at most 53.5 ps (``u_l1``)
``make check-flat-final``            PASS: setup +20.9 ps at SS, hold +24.7 ps at SS
                                     and +3.7 ps at FF, boundary skew at most 53.7 ps
``make measure-inputs``              PASS: 340 items, none over 5 ps; worst 3.4 ps
                                     optimistic, 3.8 ps pessimistic
``make measure-inputs-final``        PASS: 340 items, none over 5 ps; worst 4.2 ps
                                     optimistic, 3.8 ps pessimistic
``make check-select``                PASS: base 290.3 ps, final 248.7 ps at SS
``make check-targets``               every item but ``ir/VDD`` (2.537%) and ``ir/VSS``
                                     (2.669%) on the sign-off's figures: utilization
                                     51.86% and 56.26%, channels 11.994 and 11.976 um,
                                     SLVT 12.77%, 4.28% and 10.47%, ``ir_crossings``
                                     1.461% and 1.339%, ``ir_top_cells`` 0.561% and
                                     0.762%, latencies 6 and 6 cycles
``make check-targets-final``         not judged: it needs the final levels' whole
                                     sign-off reports; utilization 56.42%, SLVT
                                     6.51% and 10.57% from a run without them
Scan shift                           PASS on every chain: quadrant 4 chains (at most
                                     750 flops), l1_cache 6 (737), kalisz 3 (740),
                                     final quadrant 4 (800), final top 3 (740)
``make fourstate-all``               PASS on the base revision's netlists
==================================== ===================================================

``make check-flat`` first counted three cell outputs of each quadrant as
drivers without parasitics: the cells that drive the kept candidate nets
``u_arbiter.want_plain[0]``, ``want_added[0]`` and ``want_added[1]``,
which nothing reads and which therefore have no wire. The check now names
such outputs and does not count them. ``ir_top_cells`` on VDD reads the
top's own cells at -0.043%, below zero; it was not looked into further.

The flat hold miss lies between a top input and a top register, both
outside the partitions. The sign-off times that path on the partitions'
views and gives +12.6 ps at SS in function mode; flat timing takes the
mean clock arrival from every register of the hierarchy, and the input
then arrives 37 ps before the capturing register's clock. The final top
passes (+24.7 ps at SS), with a mean arrival of 360.2 ps; why its path
from ``scan_in[23]`` gains was not looked into.

6 Not yet done
==============

- The final quadrant's clock slew at TT (section 2): the ECO now splits
  slow clock leaves instead (runs/lockstep_and_clock_leaves.rst), and the
  quadrant's sign-off on that run waits.
- The final top on the repaired quadrant's views, its whole sign-off, ``make
  check-targets-final``, and ``make check-flat-final`` and ``make
  measure-inputs-final`` again on its sign-off outputs.
- The base top's flat hold miss of 0.4 ps at SS (section 5).
