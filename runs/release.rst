.. =============================================================================
.. release.rst  Both revisions rebuilt from a clean checkout for release 1.0
.. =============================================================================

Release 1.0 build
#################

Both revisions were rebuilt on a new machine, from a clean checkout with an
empty ``build/``, and every level was signed off. The build carries two
changes from the closure of the base revision: the top's repair times
``l2req_ready`` with a margin (run k24), and the final top swaps the
quadrant's abstract in the routed database instead of reading it from DEF
(run f5).

1 Runs
======

The runs of this build are given below, in order. Each flow stage ran once,
on 8 threads for the L1 and the top and 4 for the quadrants, except the
final top's swap stage, which stopped on its first run and ran again after
the fix of commit 994bbd7.

==== =============== ======= ============================================== =========
Run  Level           Commit  What ran                                       Wall
==== =============== ======= ============================================== =========
q18  quadrant        7ecdd15 synthesis to views                             48 min
l22  l1_cache        7ecdd15 synthesis to views                             58 min
f4   quadrant_final  7ecdd15 final sources on q18's floorplan, to views     55 min
k24  kalisz          3d5a2fd synthesis to GDS on the views of q18 and l22   70 min
f5   kalisz_final    994bbd7 swap, repair, clean and GDS on k24             13 min
==== =============== ======= ============================================== =========

The partitions' stages up to routing read the same inputs at commits
f307d50 and 7ecdd15, and their repair stage ran at 7ecdd15, whose only
change for them is a setting that they do not use. The quadrant, the L1 and
the final quadrant came out cell for cell as q17, l21 and f1, with the same
sign-off figures. The signoff command ran on each level with three threads,
from a checkout at commit 994bbd7 beside the project's lock (quadrant,
l1_cache and quadrant_final from a checkout without it, so their ``lock``
item read N/A). The base quadrant was signed off twice, since a stopped
``make signoff-kalisz`` had emptied its folder. The build started at 03:08
the last level's sign-off (kalisz_final) ended at 07:18, 4 hours and 10
minutes of wall time, with the own checks run beside the sign-off runs.

2 Results
=========

The sign-off verdicts and figures are given below.

=============== ============= ============ =========== ========== ==========
Level           Verdict       Setup at SS  Hold at FF  Power      Die
                                                                  (um\ :sup:`2`)
=============== ============= ============ =========== ========== ==========
quadrant        SIGNOFF PASS  +18.8 ps     +3.5 ps     12.86 mW   6,089.5
l1_cache        SIGNOFF PASS  +6.9 ps      +6.1 ps     76.42 mW   28,865
quadrant_final  SIGNOFF PASS  +4.4 ps      +3.6 ps     13.03 mW   6,089.5
kalisz          SIGNOFF OPEN  +21.4 ps     +6.8 ps     131.99 mW  70,040
kalisz_final    SIGNOFF FAIL  +21.3 ps     +6.6 ps     132.67 mW  70,040
=============== ============= ============ =========== ========== ==========

The top's only open check is ``ir``, as in k23 and with the same figures::

    fail drop/VSS: 2.0483 % (at most 1), 14.3 mV at u_l1 (149.877, 50.517)
    fail drop/VDD: 1.9144 % (at most 1), 13.4 mV at u_l1 (149.877, 50.901)

The final top gives the same two lines. Its first sign-off also failed
``record``, since ``runs/signoff.csv`` had no row for ``kalisz_final`` yet
(section 6).

3 Flat setup at l2req_ready (run k24)
=====================================

Flat timing of k23 missed setup at SS by 14.2 ps on ten paths from
``l2req_ready`` into the L1's L2 request queue, where the top's own timing
through the L1's Liberty view gave +78.2 ps. The view's setup arc is a
single value, taken with an ideal edge at the pin (the quadrant's and the
L1's views hold scalar setup and hold constraints), so the top could not
see the slow edge that its long wire gives the L1's first buffer. The top's
repair now times that input 100 ps later than its budget
(``ECO_INPUT_MARGIN`` in the top's ``eco.mk``). In k24 the repair then had
one violating endpoint, ``u_l1/l2req_ready``, and swapped the core-active
AND gate to SLVT::

    [INFO RSZ-0094] Found 1 endpoints with setup violations.
        final |       0 |       1 |        0 |      0 |     0 |    +0.0% |    4.017 | ... | u_l1/l2req_ready
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT

The flat path (``make check-flat`` on the sign-off outputs) is given below
before and after.

================================== ============ ============
Part of the path at SS             k23          k24
================================== ============ ============
Core-active gate ``_28853_``       64.9 ps      39.7 ps
L1's first buffer ``hold8972``     62.7 ps      57.4 ps
Slack                              -14.2 ps     +17.0 ps
================================== ============ ============

Every other figure of the top stayed as in k23: 17,808 cells, and the
boundary skew and arrival items of flat timing at the same values (at most
62.0 ps at SS, on ``u_quad0``). Flat hold is +3.4 ps at FF.

4 Final top (run f5)
====================

The final top's swap stage now reads the base top's routed database, reads
the final quadrant's abstract as a library of its own, checks that every
pin shape and the size are unchanged, gives the four quadrant instances the
new master and removes the old one. The two abstracts differ only in the
extent of their obstructions (for example ``RECT 1.039 0 79.835 75.33`` in
the base against ``RECT 1.003 0 79.758 75.33`` in the final, on M1 to M5
and the Vt layers). The repair found one hold endpoint and three slew
misses, changed one cell and touched 8 nets, and its detailed route ended
with no violation::

    eco metrics: level kalisz stage eco wns_ns 0.000 tns_ns 0.000 hold_slow_ns 0.031
      hold_fast_ns 0.010 cells 17809 utilization_pct 80.2 slvt_pct 11.1 changed 1 drc 0

The routed final top is pictured in ``runs/img/kalisz_final_routed.png``.

5 Own checks
============

The project's own checks on this build are given below.

========================================= ==================================================
Check                                     Result
========================================= ==================================================
``make check-flat``                       every item passed at both corners: setup +17.0 ps
                                          (SS), hold +3.4 ps (FF), boundary skew at most
                                          62.0 ps (SS) and 49.1 ps (FF)
``make check-select``                     347.4 ps (quadrant) and 241.6 ps
                                          (quadrant_final), at least 125 ps
``make check-targets``                    every item as in k23: utilization 51.74% and
                                          56.02%, channels 11.994 and 11.976 um, SLVT
                                          16.28%, 3.11% and 10.95%, ``ir_top_cells``
                                          0.838% and 0.850%, ``ir_crossings`` 1.461% and
                                          1.390%, latencies 6 and 6 cycles; ``ir/VDD``
                                          (2.519%) and ``ir/VSS`` (2.701%) fail on the
                                          sign-off's figures
Scan shift, every level of both           every chain flushed: quadrant 4 of 749,
revisions                                 l1_cache 5 of 724 and 1 of 723, kalisz 740, 740
                                          and 82, quadrant_final 796, 796, 795 and 795,
                                          kalisz_final as kalisz
========================================= ==================================================

6 Release runs
==============

Each level was then run once more with ``signoff run --release``, from the
checkout beside the project's lock at commits 994bbd7 (partitions) and
1c0ad6f (tops), whose sign-off inputs equal those of the build. The first
sign-off of the final top had no recorded figures to compare, so its
figures were recorded first with ``--only size,bench,slack,constrained,
exceptions,sdc,power,routing,record --record`` (35 rows in
``runs/signoff.csv``). The verdicts are given below.

=============== ============================================= =========
Level           Verdict of ``--release``                      Wall
=============== ============================================= =========
l1_cache        SIGNOFF PASS, 29 checks                       23 min
quadrant        SIGNOFF PASS, 29 checks                       17 min
quadrant_final  SIGNOFF PASS, 30 checks                       39 min
kalisz          SIGNOFF FAIL, ``ir`` alone (29 passed)        61 min
kalisz_final    SIGNOFF FAIL, ``ir`` and ``record``           80 min
=============== ============================================= =========

A release run counts a pending row as a failure, so the tops fail on the
static IR analysis of section 2 and are not released as signed off. The
final top's release run also failed ``record`` on three area figures
(``cell_area_um2``, ``core_area_um2``, ``die_area_um2``) that the first
recording left out, since they come from the ``placement`` check. They were
recorded afterwards with ``--only placement,record --record`` (38 rows in
all), and no run has compared them since.

7 Not run or open
=================

- The static IR verdict of both tops stays open for the tool's cause given
  in ``signoff/pending``. The own items that stand in were run on the base
  top only.
- The build was run as its make targets one after the other, and the
  signoff command on each level by its own command line, not as one
  ``make signoff``. ``make handoff`` at commit f817f5a then found every
  flow stage of both revisions up to GDS with its inputs unchanged, wrote
  the two tops' views (their first run of that stage) and collected the
  hand-off views of every level in 86 s.
- Three mutants of the final top survive with no test yet (runs/mutants.rst,
  section 6).
