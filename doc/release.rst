.. =============================================================================
.. release.rst  Release note of Kalisz-L1 1.0
.. =============================================================================

Kalisz-L1 release 1.0
#####################

1 Contents
==========

Release 1.0 delivers both revisions of Kalisz-L1 in ASAP7 at 800 MHz, each
as the three hardened levels below. The final revision replaces the base's
quadrant, keeps its outline, pins and pin placement, and shares the base's
L1.

=============== ============================ ==========================
Level           Base revision                Final revision
=============== ============================ ==========================
``quadrant``    run q18, 19,454 cells        run f4, 21,343 cells
``l1_cache``    run l22, 27,570 cells        the base's
``kalisz``      run k24, 17,808 cells        run f5, 17,809 cells
=============== ============================ ==========================

``make handoff`` builds the hand-off views of every level of both
revisions (GDS, abstract LEF, Liberty at the slow, typical and fast corners,
netlist, SPEF, and the SDC of function and shift mode) in
``build/handoff/base`` and ``build/handoff/final``. The Kalisz-L1
integration notes give what the chip must provide and what it receives.

2 Sign-off
==========

Every level was built from a clean checkout with an empty ``build/`` and
judged by the signoff command (runs/release.rst). The verdicts are given
below.

=============== ======================== ==============================
Level           Sign-off                 Release run (``--release``)
=============== ======================== ==============================
quadrant        SIGNOFF PASS             SIGNOFF PASS
l1_cache        SIGNOFF PASS             SIGNOFF PASS
quadrant_final  SIGNOFF PASS             SIGNOFF PASS
kalisz          SIGNOFF OPEN (``ir``)    SIGNOFF FAIL (``ir``)
kalisz_final    SIGNOFF FAIL (``ir``)    SIGNOFF FAIL (``ir``)
=============== ======================== ==============================

The partitions of both revisions are signed off. The top of either
revision is not, because its static IR analysis fails. That analysis feeds
each hardened partition's whole current in at the middle of its supply
pins and reads 1.91% on VDD and 2.05% on VSS next to that point of the L1,
against 1% for the level. The project's own check of the same drop, with
each partition's current spread over its pin crossings and fed through the
top's V6 arrays, reads 1.461% and 1.390% against 2% a rail. The final top's
first runs also failed ``record``, because its figures had not been
recorded yet (runs/release.rst, section 6). Every other
check of the top passes in both revisions, and flat timing over the whole
hierarchy passes at both corners.

3 Changes since the base closure
================================

- The top's repair times ``l2req_ready`` 100 ps later than its budget,
  because the L1's timing view cannot show the slow edge that the top's
  wire gives the L1's first buffer. Flat setup at SS went from -14.2 ps to
  +17.0 ps.
- The final top is the base top's routed database with the final
  quadrant's abstract swapped in, repaired by one cell.
- The issue select slack of both quadrant revisions is checked by
  ``make check-select`` (347.4 ps and 241.6 ps against 125 ps).
- The final bench covers review rows R18 to R27 and runs the base RTL in
  lockstep with the final block until the graded throttle is programmed.

4 Known limits
==============

- The top's static IR verdict stands open for the cause given in section 2.
- The testbench reaches the partitions only through the top, so five
  mutants of the base partitions that no port of the block can show are
  not caught.
- Three mutants of the final top are not caught yet: two on the graded
  throttle's counter of one warp in quadrants 1 and 3, and one on the L1
  pipeline's install-read condition.
