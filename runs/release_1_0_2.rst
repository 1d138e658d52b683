.. =============================================================================
.. release_1_0_2.rst  Release builds of 1.0.2
.. =============================================================================

Release 1.0.2 builds
####################

Release 1.0.2 is one ``make signoff`` of both revisions from a clean
checkout, beside the project's lock, with an empty ``build/``. This record
gives each such build in turn: the first, stopped (section 1), the
development runs that led to the release commit (section 2), and the
release build (section 3).

1 First build, commit d6387ba (stopped)
=======================================

``make signoff`` ran ``scripts/signoff_all.py`` on 15 cores from a clean
checkout of commit d6387ba with an empty ``build/``. It started at
16:45:05 and was stopped at 20:19, while the final top's flow and the
final quadrant's ``--release`` run were under way, once the base top was
seen to fail the sign-off (section 1.2). Nothing else shared the machine
until then, apart from the one sign-off check of section 1.2 on two cores.

1.1 Steps
---------

The steps that ended are given below in the order in which they ended.

============================= ===== ======== ======== ======= ==================================
Step                          Cores Start    End      Minutes Result
============================= ===== ======== ======== ======= ==================================
``final-src``                 1     16:45:05 16:45:10 0.1     passed
``views-quadrant``            4     16:45:05 17:47:15 62.2    passed (run q20)
``views-l1_cache``            8     16:45:05 18:12:50 87.8    passed (run l24)
sign-off ``quadrant``         3     17:47:15 18:12:55 25.7    SIGNOFF PASS
sign-off ``l1_cache``         3     18:12:55 18:44:36 31.7    SIGNOFF PASS
scan shift, quadrant          1     18:44:36 18:45:26 0.8     SCAN PASS, 4 chains
scan shift, l1_cache          1     18:44:36 18:45:31 0.9     SCAN PASS, 6 chains
``views-quadrant_final``      4     17:47:15 19:01:41 74.4    passed (run f13)
``--release`` ``quadrant``    3     18:45:31 19:08:31 23.0    SIGNOFF PASS
scan shift, final quadrant    1     19:08:31 19:09:16 0.8     SCAN PASS, 4 chains
``--release`` ``l1_cache``    3     19:09:16 19:40:41 31.4    SIGNOFF PASS
sign-off ``quadrant_final``   4     19:01:41 19:50:11 48.5    SIGNOFF PASS
``check-select``              1     19:50:11 19:51:11 1.0     passed: 347.4 ps (quadrant),
                                                              241.6 ps (final quadrant)
``gds-kalisz``                8     18:12:50 19:52:41 99.8    passed (run k31)
scan shift, kalisz            1     19:52:41 19:53:16 0.6     SCAN PASS, 3 chains
============================= ===== ======== ======== ======= ==================================

Not ended when stopped: ``gds-kalisz_final`` (in its ECO stage) and the
final quadrant's ``--release`` run (building its bench). Not started: the
sign-off of both tops, ``check-flat``, ``check-flat-final``, the target
checks, ``make measure-inputs`` and ``measure-inputs-final``, and the final
top's scan shift.

The partitions' figures equal release 1.0.1's (runs q19, l23 and f6) in
every figure of their sign-off: quadrant setup +18.8 ps at SS and hold
+3.5 ps at FF, l1_cache +6.9 ps and +6.1 ps, quadrant_final +4.4 ps and
+3.6 ps. Their Liberty views equal, line for line but the date, those of
the development build written by the generator of commit 1d18fc0, on
which run k30 was built (runs/timing_views.rst, section 12).

1.2 The base top
----------------

Run k31 placed the top with the port input buffers of commit d6387ba (four
inputs buffered at their pins). Its ECO stage ran its two rounds: the
repair found 162 slew misses in the first and 41 in the second, and two
were left on the second round's new wires (``slew_violations 2`` in the
stage's metrics): ``wire6670/A`` at 355.0 ps against 320 ps and the
quadrant input ``u_quad3/vta_ins_line[1]`` at 177.9 ps against its view's
``max_transition`` of 160 ps. The stage's other figures: setup met, hold
+33 ps at SS and +10 ps at FF on the flow's extraction, 18,845 cells.

The electrical check alone was run on k31's outputs while the build went
on, into a folder of its own (``signoff run signoff/kalisz.toml --only
electrical -j 2``)::

    FAIL  electrical   11 of 13 items passed, 139 s
          fail slew/func/SS: 2 pins over; worst wire6670/A 0.355 ns (at most 0.32),
               u_quad3/vta_ins_line[1] 0.1779 ns (at most 0.16)
          fail slew/shift/SS: 2 pins over; (the same pins)

The ``port_buffers`` item, which run k30 had failed at ``scan_in[23]``,
passed. Since the base top could not pass, and the final top is repaired
from its routed database, the build was stopped. Commit 69716b6 lets the
top's ECO run a third round where the second leaves a miss.

2 The tops on commit 69716b6 (runs k32 and f15, development build)
===================================================================

The development build took the first build's top stages up to global and
detailed routing (run k31's database, whose inputs are those of commit
69716b6 up to that stage, by their content hashes) and ran the rest of the
flow at commit 69716b6: ``make gds-kalisz`` (run k32, on eight cores beside
a CI run), then ``make gds-kalisz_final`` (run f15). The partitions are the
development build's, whose layouts and views equal the first build's
(section 1.1).

k32's ECO stage ran three rounds: its repair found 162, 41 and 18 slew
misses (the last with the 20% margin of ``ECO_SLEW_MARGIN``), and none was
left after the third (``slew_violations 0``); setup met, hold +33 ps at SS
and +10 ps at FF on the flow's extraction, 18,855 cells.

``signoff run signoff/kalisz.toml -j 7 --record`` on k32 gave SIGNOFF OPEN
on ``ir`` alone, 28 checks passed, ``electrical`` among them (13 of 13
items): setup +37.9 ps at SS, hold +9.3 ps at FF, 2,402.9 um2 of cells,
132.08 mW, 307,621 um of wire; the IR figures are those of every earlier
top (1.9144% on VDD and 2.0483% on VSS at ``u_l1``). runs/signoff.csv holds
these figures.

``make check-flat`` on k32's sign-off outputs passed every item: setup
+32.5 ps at SS, hold +3.4 ps at FF, worst skew 60.2 ps (``u_quad3``, SS,
between ``score_decay_warp[3]``'s registers, against 62.5 ps), worst
arrival 37.2 ps from the mean of 351.6 ps (SS). The skew item passes by
2.3 ps; on run k30 it passed by 1.1 ps, on ``u_quad0``.

Run f15 swapped the final quadrant's abstract into k32's routed database
and ran the clock ECO: 30 tree buffers ahead of the same 132 throttle
message and probe registers as on run f11, then one round of repair
(18,911 cells, no slew miss left). Its sign-off was run without ``drc``
and ``mutants``, the two longest checks, to end within the session
(``signoff run signoff/kalisz_final.toml -j 7 --record --only`` every
other check): SIGNOFF PARTIAL, 27 checks passed, ``ir`` open on the
'tool:' row with the same figures as the base; setup +40.0 ps at SS, hold
+10.2 ps at FF, 2,411.8 um2 of cells, 132.93 mW. ``make
check-flat-final`` on its sign-off outputs passed every item:

============================== ============ ============
Item                           SS           FF
============================== ============ ============
setup                          +28.6 ps     +223.9 ps
hold                           +22.0 ps     +4.0 ps
skew ``u_quad0``               45.9 ps      20.7 ps
skew ``u_quad1``               31.5 ps      20.6 ps
skew ``u_quad2``               37.4 ps      30.8 ps
skew ``u_quad3``               55.1 ps      41.9 ps
skew ``u_l1``                  49.1 ps      28.0 ps
mean register arrival          355.3 ps     222.5 ps
============================== ============ ============

The worst arrival is 35.6 ps from the mean. runs/signoff.csv now holds
k32's and f15's figures, and the L1's figures of runs l23 and l24
(``signoff run signoff/l1_cache.toml --record --only`` the checks that
give them), in place of those of run l15, which had stood within the
record check's 2% since.

``make measure-inputs`` on k32's sign-off outputs passed every one of its
340 items (``compare_inputs: 0 items over the bound``): no group more than
2.7 ps optimistic and none more than 4.1 ps pessimistic, at SS and FF; the
table by group is in the Kalisz-L1 integration notes, section 9.2. Not
run on k32 and f15: ``make check-targets``, ``make check-targets-final``,
``make measure-inputs-final``, the scan shift simulations, and the final
top's ``drc`` and ``mutants``.

3 Release build, commit a778f65
===============================

``make signoff`` ran from a clean checkout of commit a778f65 (main as it
was landed; the commits after 69716b6 change records and documents only)
with an empty ``build/``, beside the project's lock, on 15 cores. It
started at 23:01:27 and ended at 05:14:29, 6 hours 13 minutes of wall time. Nothing
else ran on the machine meanwhile.

3.1 Steps
---------

The steps are given below in the order in which they ended
(``build/signoff_all/steps.csv``).

================================ ===== ======== ======== ======= =====================
Step                             Cores Start    End      Minutes Result
================================ ===== ======== ======== ======= =====================
``final-src``                    1     23:01:27 23:01:32 0.1     passed
``views-quadrant``               4     23:01:27 00:09:57 68.5    passed (run q21)
sign-off ``quadrant``            3     00:09:57 00:36:07 26.2    SIGNOFF PASS
``views-l1_cache``               8     23:01:27 00:36:57 95.5    passed (run l25)
scan shift, quadrant             1     00:36:07 00:37:02 0.9     SCAN PASS, 4 chains
scan shift, l1_cache             1     00:36:57 00:38:02 1.1     SCAN PASS, 6 chains
sign-off ``l1_cache``            3     00:38:02 01:09:37 31.6    SIGNOFF PASS
``views-quadrant_final``         4     00:09:57 01:28:52 78.9    passed (run f16)
``--release`` ``quadrant``       3     01:09:37 01:36:37 27.0    SIGNOFF PASS
scan shift, final quadrant       1     01:36:37 01:37:37 1.0     SCAN PASS, 4 chains
``--release`` ``l1_cache``       3     01:37:37 02:10:58 33.3    SIGNOFF PASS
sign-off ``quadrant_final``      4     01:28:52 02:23:03 54.2    SIGNOFF PASS
``check-select``                 1     02:23:03 02:24:03 1.0     passed
``gds-kalisz``                   8     00:36:57 02:41:13 124.3   passed (run k33)
scan shift, kalisz               1     02:41:13 02:41:48 0.6     SCAN PASS, 3 chains
``gds-kalisz_final``             8     02:41:13 03:22:23 41.2    passed (run f17)
``--release`` ``quadrant_final`` 4     02:23:03 03:23:13 60.2    SIGNOFF PASS
scan shift, final top            1     03:22:23 03:23:13 0.8     SCAN PASS, 3 chains
sign-off ``kalisz``              7     03:23:13 04:12:53 49.7    SIGNOFF OPEN (``ir``)
``check-targets``                2     04:12:53 04:13:43 0.8     failed (``ir/VDD``, ``ir/VSS``)
``check-flat``                   2     04:12:53 04:16:18 3.4     passed
sign-off ``kalisz_final``        7     03:22:23 04:28:09 65.8    SIGNOFF OPEN (``ir``)
``check-targets-final``          2     04:28:09 04:28:54 0.8     failed (``ir/VDD``, ``ir/VSS``)
``check-flat-final``             2     04:28:09 04:31:29 3.3     passed
``measure-inputs``               2     04:12:53 04:58:19 45.4    passed
``measure-inputs-final``         2     04:28:09 05:14:29 46.3    passed
================================ ===== ======== ======== ======= =====================

The partitions came out with the layouts of release 1.0.1 and of the first
build: their Liberty views at every corner, and the abstracts of the
quadrant and the L1, equal byte for byte those of the development build
(section 2), whose partitions are the first build's. The tops came out as
runs k32 and f15: the same netlists after the ECO (k33's ECO again ran
three rounds, touching 472, 72 and 18 nets, and left no slew miss; f17's
clock ECO again added 30 tree buffers ahead of 132 registers), the same
cell counts and the same sign-off figures, and their routed pictures
equal those committed in ``runs/img/`` byte for byte. The views stages
ran 4.5 to 7.7 minutes longer than in the first build, and the top's flow
24.5 minutes longer, with its third ECO round.

3.2 Sign-off
------------

The verdicts and main figures of the eight sign-off runs are given below.
The lock check compared the project with the lock at every level and found
no change; the ``record`` check of each level compared its figures with
``runs/signoff.csv`` and passed.

============================ ===================== =========== ========== ========== ======
Level                        Verdict               Setup at SS Hold at FF Power      Cells
============================ ===================== =========== ========== ========== ======
quadrant                     SIGNOFF PASS          +18.8 ps    +3.5 ps    12.86 mW   19,454
l1_cache                     SIGNOFF PASS          +6.9 ps     +6.1 ps    76.42 mW   27,570
quadrant_final               SIGNOFF PASS          +4.4 ps     +3.6 ps    13.03 mW   21,343
kalisz                       SIGNOFF OPEN (``ir``) +37.9 ps    +9.3 ps    132.08 mW  18,855
kalisz_final                 SIGNOFF OPEN (``ir``) +40.0 ps    +10.2 ps   132.93 mW  18,911
quadrant ``--release``       SIGNOFF PASS          +18.8 ps    +3.5 ps    12.86 mW   19,454
l1_cache ``--release``       SIGNOFF PASS          +6.9 ps     +6.1 ps    76.42 mW   27,570
quadrant_final ``--release`` SIGNOFF PASS          +4.4 ps     +3.6 ps    13.03 mW   21,343
============================ ===================== =========== ========== ========== ======

Both tops are open on the static IR check alone, with the figures of every
top since release 1.0 and the reason of the 'tool:' rows in
``signoff/pending``::

    OPEN  ir           0 of 2 items passed, 1000 s
            fail drop/VSS: 2.0483 % (at most 1), 14.3 mV at u_l1 (149.877, 50.517) [open: tool: ...]
            fail drop/VDD: 1.9144 % (at most 1), 13.4 mV at u_l1 (149.877, 50.901) [open: tool: ...]

3.3 Own checks
--------------

=========================== ===================================================
Check                       Result
=========================== ===================================================
``check-select``            347.4 ps (quadrant) and 241.6 ps (final quadrant),
                            at least 125 ps
``check-flat``              every item passed: setup +32.5 ps at SS, hold
                            +3.4 ps at FF, boundary skew at most 60.2 ps
                            (``u_quad3``, SS) and 47.7 ps (FF), arrival at
                            most 37.2 ps from the mean of 351.6 ps (SS)
``check-flat-final``        every item passed: setup +28.6 ps at SS, hold
                            +4.0 ps at FF, boundary skew at most 55.1 ps
                            (``u_quad3``, SS; ``u_quad0`` 45.9 ps) and
                            41.9 ps (FF), arrival at most 35.6 ps from the
                            mean of 355.3 ps (SS)
``check-targets``           15 of 17 items passed: utilization 51.74% and
                            56.02%, channels 11.994 and 11.976 um, SLVT
                            16.28%, 3.11% and 10.39%, ``ir_top_cells``
                            0.829% and 0.848%, ``ir_crossings`` 1.461% and
                            1.390%, latencies 6 and 6 cycles; ``ir/VDD``
                            (2.519%) and ``ir/VSS`` (2.701%) failed on the
                            sign-off's figures
``check-targets-final``     15 of 17 items passed: utilization 56.23% and
                            56.02%, channels as the base, SLVT 6.19%, 3.11%
                            and 10.50%, ``ir_top_cells`` 0.832% and
                            0.849%, ``ir_crossings`` 1.461% and 1.390%,
                            latencies 6 and 6 cycles; ``ir/VDD`` and
                            ``ir/VSS`` failed as in the base
``measure-inputs``          every one of 340 items passed
                            (``compare_inputs: 0 items over the bound``):
                            at most 2.7 ps optimistic and 4.1 ps
                            pessimistic, both at the L1's ``scan_out``
                            setup; the same figures as run k32
``measure-inputs-final``    every one of 340 items passed
                            (``compare_inputs: 0 items over the bound``):
                            at most 2.7 ps optimistic and 4.1 ps
                            pessimistic, at the same pins as the base
Scan shift                  every chain of every level of both revisions
                            (quadrant 4, l1_cache 6, final quadrant 4,
                            kalisz 3, final top 3)
=========================== ===================================================

3.4 Not run or open
-------------------

- Both tops stay open on the static IR check, for the tool's cause, and
  the target checks' two IR items on the sign-off's figures fail with it.
- The tops are not run under ``--release``: their verdict is open on the
  'tool:' rows.
- ``make signoff`` ended with an error, since ``check-targets`` and
  ``check-targets-final`` fail on those two items; every other step
  passed.

The longest chain was the L1, the top, the final top and the final top's
sign-off (5 hours 27 minutes); the view measurements, 45 minutes each on
two cores, ran after the tops' sign-off.
