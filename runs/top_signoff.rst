.. =============================================================================
.. top_signoff.rst  The top's first sign-off runs and its clock tree
.. =============================================================================

Top-level sign-off
##################

Runs k18 to k20 take the top from its routed database to a full sign-off
run, with the partitions of runs q16 and l19 in it.

1 Trial of run k18
==================

Run k18's repaired database was judged by the sign-off command with the
groups logic, layout, timing, lvs, levels and goals, from a folder of its
own. Setup (+0.022 ns at SS), hold (+0.010 ns at FF), the electrical
limits, routing, LVS, the power grid, placement, the corners, the SDC, the
exceptions and the levels passed. It failed on:

* the netlist: the trunk's buffers were named ``clk_trunk_N`` and so were
  their output nets. The sign-off's netlist reader stops on a wire and an
  instance of the same name ("Cannot add cell clk_trunk_0 because a signal
  with the same name"), so the netlist-based checks ended in errors, and the
  parasitics of those nets were not read. The trunk's instances are now
  ``clk_trunk_buf_N`` and its nets ``clk_trunk_net_N``.
* clock slew: 99.3 ps at TT at ``u_decay.decay_tick[1]/CLK``, against the
  specification's 60 ps. The tree builder had left that register on an
  inner net of the tree (``clknet_4_11_0``), next to the leaf buffers that
  the net fed.
* port skew: ``u_cfg.cfg_wdata[10]``, a register on a port path, had its
  clock 73.9 ps after the mean arrival at SS, against 62.5 ps (5% of the
  period).
* the macro views: k18 had been placed with the L1's views of run l16.
* the bench goals, since the bench was not among the groups.

2 The register tree (runs k19 and k20)
======================================

Run k19 rebuilt the top with the renamed trunk and the register move
(``kalisz_clock.tcl``), which found no register on an inner net this time.
Measured on its clock tree stage's database (slow corner, placement
parasitics, clock wires on M5), the 1,482 registers on port paths had a
mean clock arrival of 376.7 ps, and the mean of each leaf buffer's
registers lay between -32 and +56 ps of it. The late leaves were of two
kinds:

* 22 leaf buffers west of the trunk's end (x 10 to 135 um), fed through
  ``clkbuf_1_0_1`` at x 265 um and back west along the spine, with the
  builder's wire repeaters (``wire5218`` to ``wire5220``) at x 154 um
  driving up to seven leaves over 144 um: leaf input slew up to 137 ps and
  registers +24 to +56 ps.
* 26 leaf buffers in the throttle's corner under three last-level branch
  buffers that stood 60 to 75 um north of them: leaf input slew 102 to
  154 ps and registers up to +36 ps.

Each change was tried on k19's database before it went into the flow:

========================================== ============= =============
Trial on k19's tree                        leaves' mean  leaves' mean
                                           earliest (ps) latest (ps)
========================================== ============= =============
as built                                   -32.2         +55.7
a repeater for every far cluster of leaves -35.8         +66.9
west branch                                -30.5         +44.4
west branch and branch buffers moved       -28.7         +22.9
========================================== ============= =============

Repeaters alone made things worse: the west leaves' path kept its length
and gained a stage. The west branch and the move of the three branch
buffers went into ``kalisz_clock.tcl`` (the flow notes, section 6), and
run k20 rebuilt the top from the clock tree stage with them. There the
west branch came out 20 ps behind the other registers, so no delay buffer
was added; measured the same way on k20's clock tree database, the leaves'
means lie between -32.3 and +27.4 ps of the mean of 371.5 ps.

3 Full sign-off run of k20
==========================

The first full sign-off run of the top (``signoff run signoff/kalisz.toml
-j 12``, on run k20's clean and GDS databases, the partitions' views and
reports of runs q16 and l19) took about 22 minutes. Setup (+0.017 ns at SS) and
hold (+0.004 ns at FF), the clocks (port skew and clock slew, now within
their limits), electrical limits, routing, LVS, DRC (148 of the die's 740
windows, as the command draws them), equivalence, the bench, coverage,
mutants, power and the levels passed. It failed on:

* crossings: 64 crossings from ``u_quadN.cfg_rdata[16]`` to ``[31]``,
  which the command took as asynchronous. Those bits are tie cells in the
  quadrant's netlist, since a quadrant's configuration words are at most 16
  bits wide, and so have no timing arc in its Liberty view. They are now
  listed as a static crossing with that reason.
* ir: VDD 63.91% (447 mV at ``output1299``, 151.0 um, 1.89 um) and VSS
  1.53% (10.7 mV at ``u_l1``), against 1%. The first is every cell of the
  last row under the L1: its VDD rail at y 1.89 um had no via to the M5
  straps, which stopped at y 1.58 um, 0.36 um short, because the core grid
  kept the placement halo of 1.08 um from the partitions; the rail was fed
  from its ends, 300 um apart. The grid now keeps 0.54 um
  (``PDN_PARTITION_HALO``). The second, and VDD's 15.0 mV at ``u_l1``,
  come from how the analysis feeds a partition: the L1's whole 109 mA
  enters the top's grid at x 152.172 um on each of its 18 M6 pins, 4.97 mA
  of it through the V6 vias of the one M7 strap 1.3 um away
  (``ir/VDD.current.csv``). Leaving out the partitions' nodes, the top's
  own cells saw at most 2.0 mV on VDD and 1.3 mV on VSS (0.28% and 0.19%),
  apart from the row under the L1.
* record: the run's figures were not yet in ``runs/signoff.csv``.

The project's flat timing (``make check-flat``) on k20's sign-off outputs
and those of q16 and l19 gave setup +17.4 ps at the slow corner and hold
+3.4 ps at the fast corner over the whole hierarchy. It failed on the
parasitics of two drivers, the top's unread ``apb_paddr[1:0]`` inputs,
which drive nothing (the check now names and leaves out such inputs), on
the boundary skew at ``u_quad2`` (63.8 ps at the slow corner, against
62.5 ps: ``u_quad2/u_buffer.disp_ready[1]`` at 312.7 ps and the top's
``u_reset.u_core_sync.stage[1]`` at 376.6 ps) and at ``u_l1`` (91.2 ps,
and its registers up to 69.0 ps from the flat mean of 353.0 ps). The L1's
clock pin, fed two buffers after the trunk's end like the quadrants',
now takes its clock from the trunk's end (the flow notes, section 6).

4 Run k21
=========

Run k21 rebuilt the top from its floorplan with the grid's new halo, the
static crossing and the L1's clock on the trunk's end. Its clock tree stage
moved three other branch buffers (the placement differs from k20's) and
built the west branch of 19 buffers for 21 leaves; the west branch came out
15 ps behind the other registers, so no delay buffer was added. Global
route had no overflow (WNS -0.152 ns), detailed route ended without
violations (WNS -0.036 ns). The extracted-wire repair made two rounds; its
incremental routes left 889 router violations (shorts and end-of-line
spacing, most along the spine), which the clean stage cleared by routing
their 469 nets again (3,896 to 0 violations in five rounds). The repaired
top has WNS 0.000 ns and hold +0.010 ns at FF in the flow's own report,
17,753 cells.

The full sign-off run with ``--record`` (about 35 minutes) passed every
check but ``ir``: setup +0.041 ns at SS, hold +0.010 ns at FF, clocks,
crossings, DRC, LVS, routing, equivalence, the bench and the levels. The
grid's fix removed the 447 mV at the row under the L1; what is left is the
analysis's figure at ``u_l1``, 2.14% on VDD and 1.53% on VSS (15.0 and
10.7 mV), where the L1's current enters as in k20. That item stands in
``signoff/pending`` with a reason that starts with 'tool:'. The project's
``make check-targets`` on the same run gave the top's own cells 0.245% on
VDD and 0.177% on VSS, and with the worst partition's own drop 0.850% and
0.698% (items ``ir_top_cells``), against 2%; its items ``ir/RAIL`` on the
sign-off's figures fail (2.746% and 2.049%). Every other target passed.
``make scan-shift-kalisz`` flushed the top's three chains on its final
netlist.

Flat timing (``make check-flat``) on k21's sign-off outputs and those of
q16 and l19 gave setup +26.8 ps at the slow corner and hold +3.4 ps at the
fast corner, no driver without parasitics apart from the unread
``apb_paddr[1:0]``, and every register within 62.5 ps of the flat mean
(at most 48.1 ps at the slow corner). With its clock on the trunk's end
the L1's port registers no longer lag; two boundary skews at the slow
corner still miss the 62.5 ps bound:

::

   FAIL skew/slow/u_quad2  63.9ps  u_quad2/u_buffer.disp_ready[1] 319.8 ps,
                                   u_reset.u_core_sync.stage[1] 383.7 ps
   FAIL skew/slow/u_l1     80.6ps  u_l1/u_input_queue.entry_line[2][36] 306.0 ps,
                                   u_slots.req_line[36] 386.6 ps

Both pairs have a late register of the top's tree on the outside
(+45 and +48 ps from the mean); the fast corner passes (42.8 ps at
``u_l1``). They stand in ``signoff/pending`` as ``flat_timing``.

5 Figures
=========

========================= ============ ============ ============
Figure                    k20          k21          bound
========================= ============ ============ ============
Sign-off setup, SS (ns)   +0.017       +0.041       0
Sign-off hold, FF (ns)    +0.004       +0.010       0
Sign-off checks failed    crossings,   ir (pending) none
                          ir, record
IR, VDD (sign-off)        63.91%       2.14%        1%
IR, VSS (sign-off)        1.53%        1.53%        1%
Flat setup, slow (ps)     +17.4        +26.8        0
Flat hold, fast (ps)      +3.4         +3.4         0
Worst boundary skew (ps)  91.2 (u_l1)  80.6 (u_l1)  62.5
Cells                     17,752       17,753
========================= ============ ============ ============

6 Report excerpts of k21
========================

Worst setup path, func mode at SS (sign-off ``timing/func/SS/setup.rpt``),
from ``u_throttle.decay_move_valid`` to ``u_throttle.suffix_above[159]``
through the throttle's suffix sums; the capture clock runs down the trunk
and the register tree:

::

   1.5173 ^ u_throttle.suffix_above[159]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
            data arrival time
   1.3355 ^ clk_trunk_buf_2/Y (BUFx12_ASAP7_75t_L)
   1.5529 ^ clkbuf_4_8_0_clk_trunk_net_2_regs/Y (BUFx12_ASAP7_75t_L)
   1.5898 ^ clkbuf_leaf_118_clk_trunk_net_2_regs/Y (BUFx12_ASAP7_75t_L)
  -0.0350   clock uncertainty
   1.5583   data required time
   0.0410   slack (MET)

Worst hold slack, func mode at FF: 0.0099 ns, from ``u_throttle.score[608]``
to ``u_throttle.score[188]``. DRC (sign-off ``drc``): 148
of 740 windows, no marker in a judged rule; 46,345 markers in 17 rules
that the kit's stock blocks break too, not judged by the command.
Routing: 0 router violations after the clean stage (3,896, 166, 78, 6, 6,
0 over its rounds). Global route: no overflow.
