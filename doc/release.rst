.. =============================================================================
.. release.rst  Release note of Kalisz-L1 1.0.1
.. =============================================================================

Kalisz-L1 release 1.0.1
#######################

1 Contents
==========

Release 1.0.1 delivers both revisions of Kalisz-L1 in ASAP7 at 800 MHz, each
as the three hardened levels below. The final revision replaces the base's
quadrant, keeps its outline, pins and pin placement, and shares the base's
L1. The layouts are those of release 1.0.

=============== ============================ ==========================
Level           Base revision                Final revision
=============== ============================ ==========================
``quadrant``    run q19, 19,454 cells        run f6, 21,343 cells
``l1_cache``    run l23, 27,570 cells        the base's
``kalisz``      run k25, 17,808 cells        run f7, 17,809 cells
=============== ============================ ==========================

``make handoff`` builds the hand-off views of every level of both
revisions (GDS, abstract LEF, Liberty at the slow, typical and fast corners,
netlist, SPEF, and the SDC of function and shift mode) in
``build/handoff/base`` and ``build/handoff/final``. The Kalisz-L1
integration notes give what the chip must provide and what it receives.

2 Sign-off
==========

Every level was built from a clean checkout of commit 8cc486a with an empty
``build/`` and judged by the signoff command, in one ``make signoff`` of
3 hours 34 minutes (runs/release_1_0_1.rst). The verdicts are given below.

=============== ======================== ==================================
Level           Sign-off                 Own checks
=============== ======================== ==================================
quadrant        SIGNOFF PASS             scan shift, select slack
l1_cache        SIGNOFF PASS             scan shift
quadrant_final  SIGNOFF PASS             scan shift, select slack
kalisz          SIGNOFF OPEN (``ir``)    flat timing; targets but the two
                                         IR items on the sign-off's figures
kalisz_final    SIGNOFF OPEN (``ir``)    flat setup and hold, but one skew
                                         item fails; targets as the base
=============== ======================== ==================================

The partitions of both revisions are signed off. The top of either
revision is not, because its static IR analysis fails. That analysis feeds
each hardened partition's whole current in at the middle of its supply
pins and reads 1.91% on VDD and 2.05% on VSS next to that point of the L1,
against 1% for the level. The project's own check of the same drop, with
each partition's current spread over its pin crossings and fed through the
top's V6 arrays, reads 1.461% and 1.390% against 2% a rail, on the
sign-off outputs of each revision. Every other sign-off check of the tops
passes, the final top's ``record`` included.

Flat timing over the final revision passes setup (+12.7 ps at SS) and hold
(+4.0 ps at FF), but its boundary clock skew between the final quadrant's
issue register and the top's slot register is 72.3 ps at SS, against
62.5 ps. Flat timing of the final revision had not been run before this
release.

3 Changes since release 1.0
===========================

- The Liberty views for the chip are written without the SDC's input
  drivers. Release 1.0's views counted a ``BUFx2`` at every input, the
  clock included, which made the top's clock to output 11 to 51 ps late at
  SS. The integration notes, section 9, give what the views leave out and
  the margins that the chip should keep.
- The final bench throttles every warp of every quadrant alone with its
  own table entry and checks each warp's load gaps. Mutants 102 and 104 of
  the final top are caught, and mutant 94 is shown to change no port.
- ``make signoff`` schedules the flow, sign-off and own-check steps of both
  revisions on the machine's cores and records each step, and runs the
  target and flat checks on the final revision too.
- The pending list gives each open item as plain sentences with its
  figures.

4 Known limits
==============

- The tops' static IR verdict stands open for the cause given in section 2.
- The final revision misses the flat boundary skew target at one register
  pair (section 2).
- The top was built and signed off with partition views that count the
  SDC's input drivers, so its own timing of partition boundaries is off by
  up to 41 ps at SS. Flat timing, which reads no view, passes setup and
  hold on both revisions.
- The testbench reaches the partitions only through the top, so five
  mutants of the base partitions that no port of the block can show are
  not caught, and the sign-off still counts mutant 94 of the final top,
  which changes no port, as a survivor.
