.. =============================================================================
.. release.rst  Release note of Kalisz-L1 1.0.2
.. =============================================================================

Kalisz-L1 release 1.0.2
#######################

1 Contents
==========

Release 1.0.2 delivers both revisions of Kalisz-L1 in ASAP7 at 800 MHz, each
as the three hardened levels below. The final revision replaces the base's
quadrant, keeps its outline, pins and pin placement, and shares the base's
L1. The partitions' layouts are those of release 1.0.1; both tops are
built anew on the partitions' new timing views.

=============== ============================ ==========================
Level           Base revision                Final revision
=============== ============================ ==========================
``quadrant``    run q21, 19,454 cells        run f16, 21,343 cells
``l1_cache``    run l25, 27,570 cells        the base's
``kalisz``      run k33, 18,855 cells        run f17, 18,911 cells
=============== ============================ ==========================

``make handoff`` builds the hand-off views of every level of both
revisions (GDS, abstract LEF, Liberty at the slow, typical and fast corners,
netlist, SPEF, and the SDC of function and shift mode) in
``build/handoff/base`` and ``build/handoff/final``. The Liberty views are
the files that the tops were built, repaired and signed off with. The
Kalisz-L1 integration notes give what the chip must provide and what it
receives.

2 Sign-off
==========

Every level was built from a clean checkout of commit a778f65 with an
empty ``build/`` and judged by the signoff command, in one ``make signoff``
of 6 hours 13 minutes (runs/release_1_0_2.rst, section 3). The verdicts
are given below.

=============== ======================== ==================================
Level           Sign-off                 Own checks
=============== ======================== ==================================
quadrant        SIGNOFF PASS, also       scan shift, select slack
                ``--release``
l1_cache        SIGNOFF PASS, also       scan shift
                ``--release``
quadrant_final  SIGNOFF PASS, also       scan shift, select slack
                ``--release``
kalisz          SIGNOFF OPEN (``ir``)    flat timing, views against flat
                                         timing, targets but the two IR
                                         items on the sign-off's figures
kalisz_final    SIGNOFF OPEN (``ir``)    as the base
=============== ======================== ==================================

The partitions of both revisions are signed off. The top of either
revision is not, because its static IR analysis fails. That analysis feeds
each hardened partition's whole current in at the middle of its supply
pins and reads 1.91% on VDD and 2.05% on VSS next to that point of the L1,
against 1% for the level. The project's own check of the same drop, with
each partition's current spread over its pin crossings and fed through the
top's V6 arrays, reads 1.461% on VDD and 1.390% on VSS against 2% a
rail, on the sign-off outputs of each revision. Every other sign-off check
of the tops passes.

Flat timing over each revision passes every item: setup +32.5 ps (base)
and +28.6 ps (final) at SS, hold +3.4 ps and +4.0 ps at FF, and the
boundary clock skew and arrival of every partition, at most 60.2 ps and
55.1 ps against 62.5 ps.

3 Changes since release 1.0.1
=============================

- The timing views are written by one generator, one corner a session,
  from the SDC without its input drivers; the tops are built, repaired and
  signed off with the same files that the chip receives. Each setup and
  hold constraint is a table over the clock pin's and the input's
  transition with the SDC's derates, each data input carries a
  ``max_transition`` of 160 ps, and each output has a late and an early
  clock-to-output table over the clock pin's transition and the load,
  timed behind the partition's own output wire.
- ``make measure-inputs`` and ``make measure-inputs-final`` find no view
  more than 5 ps optimistic against flat timing at the same edge, at SS
  and FF, at the top's inputs and at every partition pin inside the top
  (every one of 340 items within 2.7 ps optimistic and 4.1 ps
  pessimistic, on both revisions). Release 1.0.1's views were up to 51 ps
  optimistic in setup and 42 ps in hold. The top's repair no longer keeps
  100 ps of margin at ``l2req_ready``, and the integration notes withdraw
  the margins that they asked of the chip at the block's inputs (section
  9.2 there).
- The top buffers every partition output with more than 5 fF of top wire
  and every top input that meets a cell directly, and its ECO on the
  routed database runs up to three rounds of slew repair.
- The final top's clock ECO delays the throttle's hit and decay message
  registers and the probe valid registers by one tree buffer, for the
  final quadrant's later insertion; release 1.0.1's final top failed the
  flat boundary skew on ``u_quad0`` (72.3 ps), this release's passes it
  (45.9 ps on ``u_quad0``).
- Flat timing grounds the partitions' coupling capacitances, which it had
  dropped at their port nodes.
- ``make signoff`` runs the partitions' ``--release`` sign-off and the view
  measurements of both revisions too.

4 Known limits
==============

- The tops' static IR verdict stands open for the cause given in section 2.
- The views' late and early clock-to-output arcs are told apart by
  ``when : "clk"`` and ``when : "!clk"``; a timing analyser that reads an
  edge arc's ``when`` as the clock's state would see only one of them.
- A view's output table holds for a load at its pin: the chip should
  buffer the block's outputs close to their pins (integration notes,
  section 9.1).
- The flat boundary skew passes with little margin on the base top
  (60.2 ps on ``u_quad3`` at SS, against 62.5 ps).
- The partitions' scan inputs pass the sign-off's ``port_buffers`` item
  only through the buffers of their hold repair.
- The testbench reaches the partitions only through the top, so five
  mutants of the base partitions that no port of the block can show are
  not caught, and the sign-off counts mutant 94 of the final top, which
  changes no port, as a survivor.
