.. =============================================================================
.. release_1_0_1.rst  One make signoff of both revisions for release 1.0.1
.. =============================================================================

Release 1.0.1 build
###################

Both revisions were built and signed off by one ``make signoff`` from a
clean checkout of commit 8cc486a, beside the project's lock, with an empty
``build/``. The layout of every level is the one of release 1.0: the
quadrant, the L1 and the final quadrant came out with the same cell counts
and sign-off figures as q18, l22 and f4, and the tops as k24 and f5.

1 Schedule
==========

``make signoff`` ran ``scripts/signoff_all.py`` on 15 cores. It started at
16:08:16 and ended at 19:42:03, 3 hours and 34 minutes of wall time,
against about seven hours for ``make -k -j3 signoff`` at commit dc8ddd2.
The steps are given below in the order in which they ended. The bench
builds of the final bench change (section 6) shared the machine from about
16:45 to 18:40 with two to three more cores, so the flow steps of that
time ran 10 to 25% longer than in release 1.0 (quadrant 61.6 against
48 minutes, L1 73.8 against 58, top 78.8 against 70).

============================= ===== ======== ======== ======= ==================================
Step                          Cores Start    End      Minutes Result
============================= ===== ======== ======== ======= ==================================
``final-src``                 1     16:08:16 16:08:21 0.1     passed
``views-quadrant``            4     16:08:16 17:09:52 61.6    passed (run q19)
``views-l1_cache``            8     16:08:16 17:22:07 73.8    passed (run l23)
sign-off ``quadrant``         3     17:09:52 17:34:02 24.2    SIGNOFF PASS
sign-off ``l1_cache``         3     17:34:02 18:06:07 32.1    SIGNOFF PASS
scan shift, quadrant          1     18:06:07 18:06:57 0.8     SCAN PASS, 4 chains
scan shift, l1_cache          1     18:06:07 18:07:02 0.9     SCAN PASS, 6 chains
``views-quadrant_final``      4     17:09:52 18:15:02 65.2    passed (run f6)
scan shift, final quadrant    1     18:15:02 18:15:47 0.8     SCAN PASS, 4 chains
``gds-kalisz``                8     17:22:07 18:40:52 78.8    passed (run k25)
scan shift, kalisz            1     18:40:52 18:41:22 0.5     SCAN PASS, 3 chains
sign-off ``quadrant_final``   4     18:15:02 18:54:07 39.1    SIGNOFF PASS
``gds-kalisz_final``          8     18:40:52 18:55:52 15.0    passed (run f7)
scan shift, final top         1     18:55:52 18:56:17 0.4     SCAN PASS, 3 chains
``check-select``              1     18:56:17 18:57:07 0.8     passed
sign-off ``kalisz``           7     18:54:07 19:26:58 32.8    SIGNOFF OPEN (``ir``)
``check-targets``             2     19:26:58 19:27:28 0.5     failed (``ir/VDD``, ``ir/VSS``)
``check-flat``                2     19:26:58 19:29:38 2.7     passed
sign-off ``kalisz_final``     7     18:55:52 19:39:38 43.8    SIGNOFF OPEN (``ir``)
``check-targets-final``       2     19:39:38 19:40:03 0.4     failed (``ir/VDD``, ``ir/VSS``)
``check-flat-final``          2     19:39:38 19:42:03 2.4     failed (``skew/slow/u_quad0``)
============================= ===== ======== ======== ======= ==================================

The longest chain was the L1, the top, the final top and the final top's
sign-off (3 hours 31 minutes). The top's sign-off waited 13 minutes for
seven free cores while the final quadrant's sign-off and the final top's
flow ran. On seven cores the final top's DRC took 2,546 s and the base
top's 1,961 s, where the final top's had taken 8,777 s in a run of
``make -k -j3 signoff`` at commit dc8ddd2, on three cores beside other
sign-off runs.

2 Sign-off
==========

The verdicts and main figures of the five sign-off runs are given below.
The lock check compared the project with the lock at every level and found
no change. The final top's ``record`` check compared its figures with
``runs/signoff.csv`` for the first time and passed.

=============== ============= =========== ========== ========== ===========
Level           Verdict       Setup at SS Hold at FF Power      Cells
=============== ============= =========== ========== ========== ===========
quadrant        SIGNOFF PASS  +18.8 ps    +3.5 ps    12.86 mW   19,454
l1_cache        SIGNOFF PASS  +6.9 ps     +6.1 ps    76.42 mW   27,570
quadrant_final  SIGNOFF PASS  +4.4 ps     +3.6 ps    13.03 mW   21,343
kalisz          SIGNOFF OPEN  +21.4 ps    +6.8 ps    131.99 mW  17,808
kalisz_final    SIGNOFF OPEN  +21.3 ps    +6.6 ps    132.67 mW  17,809
=============== ============= =========== ========== ========== ===========

Both tops are open on the static IR check alone, with the figures of
release 1.0 and the reason of the 'tool:' rows in ``signoff/pending``::

    open drop/VSS: 2.0483 % (at most 1), 14.3 mV at u_l1 (149.877, 50.517)
    open drop/VDD: 1.9144 % (at most 1), 13.4 mV at u_l1 (149.877, 50.901)

3 Own checks
============

The project's own checks of the same run are given below.

=========================== ===================================================
Check                       Result
=========================== ===================================================
``check-select``            347.4 ps (quadrant) and 241.6 ps (final quadrant),
                            at least 125 ps
``check-flat``              every item passed: setup +17.0 ps at SS, hold
                            +3.4 ps at FF, boundary skew at most 62.0 ps (SS)
                            and 49.1 ps (FF)
``check-flat-final``        setup +12.7 ps at SS and hold +4.0 ps at FF
                            passed; boundary skew at SS on ``u_quad0`` failed
                            at 72.3 ps against 62.5 ps, and every other skew
                            and arrival item passed (at most 55.9 ps at FF)
``check-targets``           15 of 17 items passed: utilization 51.74% and
                            56.02%, channels 11.994 and 11.976 um, SLVT
                            16.28%, 3.11% and 10.95%, ``ir_top_cells``
                            0.838% and 0.850%, ``ir_crossings`` 1.461% and
                            1.390%, latencies 6 and 6 cycles; ``ir/VDD``
                            (2.519%) and ``ir/VSS`` (2.701%) failed on the
                            sign-off's figures
``check-targets-final``     15 of 17 items passed: utilization 56.23% and
                            56.02%, SLVT 6.19%, 3.11% and 11.13%,
                            ``ir_top_cells`` 0.838% and 0.850%,
                            ``ir_crossings`` 1.461% and 1.390%; ``ir/VDD``
                            and ``ir/VSS`` failed as in the base
Scan shift                  every chain of every level of both revisions
=========================== ===================================================

The final revision's IR stand-in now rests on its own run. It reads the
final quadrant's IR tables and the final top's database, and gives the
same figures as the base to the third decimal. The worst VDD node is on a
pin of ``u_quad0``, where the final quadrant's own drop is 0.605% as in the
base, and the worst VSS node is on the L1, which both revisions share.

The flat skew item failed on the final revision, whose flat timing had not
been run before. The final quadrant clocks its issue register ``iss_want``
at 390.0 ps at SS, 10.2 ps later than the base quadrant (379.8 ps), and the
top's slot register ``iss_grant[2]``, which takes its request, stays at
317.7 ps::

    FAIL skew/slow/u_quad0  72.3ps <=62.5ps  286 port pins, 544 registers, worst at u_quad0/iss_want:
         u_quad0/u_arbiter.iss_want$_SDFF_PN0_ 390.0 ps, u_slots.iss_grant[2]$_SDFF_PN0_ 317.7 ps

Each level's own tree met the sign-off's ``clocks`` check, and setup and
hold pass flat on this pair. Bringing the skew under 62.5 ps needs a change
of the final quadrant's tree or of the final top's clock to
``iss_grant``, so new cells. It stays open in ``signoff/pending``
(``flat_final``).

4 After the run
===============

The commands below ran on the same build after the run, from the checkout
at commit 12646b3 with the measurement script of commit 75691aa. Those
commits change no input of a flow stage. ``make handoff`` ran the views
stage of every partition again, since ``views.tcl`` lost a command that
had no effect, and its Liberty views came out byte for byte as before, so
every later stage kept its result. It then wrote the hand-off views of
both revisions (``handoff`` stage) and collected them.

::

   make -j2 handoff
   make measure-inputs CHECKS_THREADS=3
   signoff run signoff/kalisz_final.toml --only lock,design,bench,mutants,coverage -j 6 \
     --out build/signoff/function_kalisz_final

The views that the top was built with differ from the hand-off views as
the Kalisz-L1 integration notes, section 9.3, give, and
``make measure-inputs`` gave the tables of section 9.2 there. Its flat
session has no driving cell on any input, so its own flat items are not
the check's, and they passed (setup +21.4 ps at SS, hold +3.4 ps at FF).

The function checks of the final top with the final bench of commit
12646b3 gave the results below.

=========== ============================ =============================
Check       Run of ``make signoff``        After, commit 12646b3
            (commit 8cc486a)
=========== ============================ =============================
bench       16 of 16 items                16 of 16 items
coverage    lines 99.566%, branches       lines 99.566%, branches
            98.723%                       98.723%
mutants     all 28 of 30 (22, 23);        all 28 of 30 (22, 23);
            control 17 of 20 (94, 102,    control 19 of 20 (94)
            104)
=========== ============================ =============================

Mutants 102 and 104 are caught by the new pass of the entries run. Mutant
94 survives, and runs/mutants.rst, section 6, shows that it changes no
port. Survivors 22 and 23 are the base top's 21 and 22 (section 2 there).
The other checks of the final top's sign-off read no bench, so the run of
``make signoff`` stands for them.

5 Not run or open
=================

- Both tops stay open on the static IR check, for the tool's cause.
- ``check-flat-final`` fails the boundary skew of ``u_quad0`` at SS
  (section 3).
- No ``signoff run --release`` was run on this build. The release runs of
  release 1.0 judged the same layouts (runs/release.rst, section 6).
- The full sign-off of the final top ran with the bench of commit
  8cc486a. Its bench, coverage and mutant checks were run again with the
  bench of commit 12646b3 (section 4), but not the whole sign-off.
