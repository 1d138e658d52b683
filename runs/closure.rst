.. =============================================================================
.. closure.rst  Base revision closure from a clean checkout
.. =============================================================================

Base revision closure
#####################

The outline goals joined the locked limits at RTL freeze: the L1's die at
most 28,870 um\ :sup:`2`, the quadrant's at most 6,090 um\ :sup:`2` and the
top's at most 70,041 um\ :sup:`2`. The L1 at 29,316 um\ :sup:`2` (run l19)
was over its goal, so the L1 and the top were built again, from a clean
checkout with an empty ``build/``.

1 Runs
======

The runs of this record are given below.

=== ============ ====================================================================
Run Commit       What ran
=== ============ ====================================================================
l20 37b3305      ``make -j2 -k signoff`` from a clean checkout, empty ``build/``:
q17              both partitions to sign-off, the top to its global route (stopped
k22              when l20 missed sign-off)
l21 600878c      the same ``build/`` with the L1's repair margin: the L1 from its
k23              eco stage, the top from its floorplan, sign-off of every level and
                 the own checks
=== ============ ====================================================================

The quadrant of run q17 is run q16 again: its placed and repaired
databases are byte for byte those of q16, and it signed off with SIGNOFF
PASS. The top synthesis, and the L1 up to its routing, were carried from
l20 into l21 unchanged, since their inputs did not change.

2 L1 outline (runs l20 and l21)
===============================

The L1's core was cut from 296.136 to 291.546 um in width, at its east
column, so the return band under the data macros, the L2 pins' rows and the
top's outline stay as they were (Kalisz-L1 floorplan, section 1).

============================ ============ ============ ============
Figure                       l19          l20          l21
============================ ============ ============ ============
Die (um\ :sup:`2`)           29,316       28,865       28,865
Utilization (sign-off)       55.0%        56.2%        56.2%
Cells after repair           26,708       27,568       27,570
Setup slack at SS (ns)       +0.007       -0.0026      +0.0069
Hold slack (ns)              +0.003       +0.0067      +0.0061
Power (mW)                   76.3         76.4         76.4
Static drop                  0.65%        0.65%        0.65%
Verdict                      PASS         FAIL         PASS
============================ ============ ============ ============

Run l20 missed one output budget at SS::

    output_setup/func/SS  -0.00262 ns, u_tag_array.sweep_done$_SDFFE_PN0P_/QN
                          to cfg_ready; 1 of 1228 endpoints miss

The sign-off counts the budget from the register nearest the tree's mean
arrival (``u_pipeline.l2q_push_line[27]`` here), which the flow's SDC does
not pick exactly, so the repair had left the path at 0 ps. The eco stage
now takes a setup margin of its own (``ECO_SETUP_MARGIN``, 10 ps in the
L1's ``eco.mk``), and run l21 passed with +6.9 ps. Its wire length moved by
3.5% from l19 (326,149 um), so the record was renewed from l20's routing
check.

3 Top power grid
================

The own check ``ir_crossings`` (``make check-targets``, Kalisz-L1 own
checks, section 2.3) solves each partition's M6 supply pins as resistive
lines fed by the V6 arrays under the top's M7 straps. On run k21 it read
2.479% on VDD and 2.417% on VSS, against 2%:

=================== ============= ===========================================
Part of the drop    Worst VDD     Source
=================== ============= ===========================================
Top's grid          0 mV          the top's current table at the crossing
V6 array (6 cuts)   3.32 mV       8.2 Ohm a cut
M6 pin stretch      9.80 mV       1.32 Ohm/um, loads from the partition's
                                  own via currents
Partition's own     0.605%        the partition's sign-off
=================== ============= ===========================================

Neither level's analysis counts the pin stretch between two crossings,
since each holds its own supply pins at the supply. The M7 pairs now stand
5.4 um apart instead of 10.8 um, the partitions' own M6 pitch, which halves
the longest stretch and the current of each array. At the global route of
a trial on the k21 placement, M7's capacity fell by 12% and the route
ended with no overflow (WNS -0.108 ns against -0.152 ns in k21).

4 Top clock tree
================

Flat timing of run k21 missed the boundary skew bound of 62.5 ps at the
slow corner at ``u_l1`` (80.6 ps) and ``u_quad2`` (63.9 ps). The port
registers stood as below (flat timing, slow corner).

=============================== ==================
Registers on partition ports    Arrival (ps)
=============================== ==================
``u_quad0``, ``u_quad3``        348 to 359
``u_quad1``                     326 to 334
``u_quad2``                     320 to 328
``u_l1``                        304 to 344
top, east of the trunk          310 to 350
top, west branch                360 to 387
=============================== ==================

The builder fed the four quadrants' clock pins from one spine net, so the
two beside the trunk came out about 26 ps early, and the west branch had
ten levels of buffers to the trunk's six. One delay buffer now goes in
front of the clock pins of ``u_quad1``, ``u_quad2`` and ``u_l1``, and the
west branch's repeaters stand 80 um apart instead of 40 (Kalisz-L1 flow,
section 6). On the k21 placement the buffers added 23 to 25 ps and the
latest top port registers came 28 ps earlier (placement parasitics).

5 Results of the base revision
==============================

Runs q17, l21 and k23 were signed off with ``make signoff-quadrant
signoff-l1_cache signoff-kalisz`` and checked with ``make scan-shift-LEVEL
check-targets check-flat`` in the build of section 1, on four sign-off
threads. That part took 168 minutes of wall time, and the whole build from
the empty ``build/``, with the restart after l20, 265 minutes
(20:59 to 01:24).

========================== ============= ============= =============
Figure                     q17           l21           k23
========================== ============= ============= =============
Verdict                    SIGNOFF PASS  SIGNOFF PASS  SIGNOFF OPEN
Setup slack at SS          +18.8 ps      +6.9 ps       +23.6 ps
Hold slack                 +3.5 ps       +6.1 ps       +6.8 ps
Die (um\ :sup:`2`)         6,089.5       28,865.4      70,040.3
Power (mW)                 12.86         76.42         131.99
Static drop (sign-off)     0.60%         0.65%         2.05% (open)
========================== ============= ============= =============

The top's only open check is ``ir``::

    fail drop/VSS: 2.0483 % (at most 1), 14.3 mV at u_l1 (149.877, 50.517)
    fail drop/VDD: 1.9144 % (at most 1), 13.4 mV at u_l1 (149.877, 50.901)

The top's current table shows the L1's current entering each of its M6
pins at x 149.877 um, the middle of the pins (3.8 mA a segment next to the
strap at 148.108 um), so the figure is still the drop of the vias next to
that one point. With the M7 pairs at 5.4 um it fell on VDD (2.14% to
1.91%) and rose on VSS (1.53% to 2.05%). The own items read as below.

=============================== ============= ============= =========
Item (``make check-targets``)   k21           k23           Bound
=============================== ============= ============= =========
``ir_top_cells/VDD``            0.850%        0.838%        2%
``ir_top_cells/VSS``            0.698%        0.850%        2%
``ir_crossings/VDD``            2.479%        1.461%        2%
``ir_crossings/VSS``            2.417%        1.390%        2%
``utilization/l1_cache``        54.96%        56.02%        55.5-56.5%
=============================== ============= ============= =========

Flat timing (``make check-flat``) now meets the boundary skew bound at both
corners. The boundary skew per partition at the slow corner is given below.

=========== ========= =========
Partition   k21 (ps)  k23 (ps)
=========== ========= =========
``u_quad0`` 47.7      62.0
``u_quad1`` 57.7      34.9
``u_quad2`` 63.9      33.5
``u_quad3`` 44.1      39.3
``u_l1``    80.6      48.2
=========== ========= =========

``u_quad0`` is now the tightest, at 0.5 ps under the bound (its
``iss_want`` against the top's ``u_slots.iss_grant[2]`` at 317.8 ps).
Flat setup at the slow corner fell from +26.8 ps to -14.2 ps::

    Startpoint: l2req_ready (input port clocked by core_clk)
    Endpoint: u_l1/u_l2_queue.l2req_line[30]$_SDFFE_PN0P_
     378.4  378.4   clock network delay (propagated)
     680.0 1058.4 ^ input external delay
      64.9 1147.8 ^ _28853_/Y (AND2x2_ASAP7_75t_R)
      62.7 1210.6 ^ u_l1/hold8972/Y (BUFx2_ASAP7_75t_R)
     341.3 1591.3   clock network delay (propagated)
            -14.2   slack (VIOLATED)

The input's budget counts from the flat mean arrival, late at 378.4 ps,
and the L1's register captures early at 341.3 ps. The path crosses the
top's core-active gate and a hold buffer at the L1's input. The top's own
timing of the same path, by the L1's Liberty view, gives +78.2 ps, with a
setup arc of 96.7 ps at ``u_l1/l2req_ready``, while the flat path from that
pin to the register's setup takes about 190 ps after the L1's clock pin.
The view and the flat netlist thus disagree by 92 ps on this pin. Timed
alone with its own SDC, the L1 needs 125 ps of setup at that pin after its
clock pin (data 354 ps from the pin, early clock 258.8 ps, setup 29.6 ps),
28 ps more than its view's arc. In the flat netlist the L1's first buffer
(``hold8972``) takes 62.7 ps instead of 24.8 ps, because the top's AND gate
drives the pin over a long wire from the east edge, and the flat reference
adds the late derate on the top's clock path. Writing the view with the
SDC's driving cell on the data inputs, in place of ideal drivers, gave the
same 96.7 ps arc, so the arc's optimism is not the driver model. The fix is
left open: a repeater near the pin, or a larger setup margin at the top
for the L1's inputs. Ten endpoints miss, and the item stays open
(``signoff/pending``).

6 Final revision
================

The final quadrant (run f1) was built with ``make views-quadrant_final``
from the RTL patch of commit 94d3e40, on the base quadrant's floorplan
database. It signed off with SIGNOFF PASS at commit 8691dcc (29 checks,
``[frozen]`` on ports, pins, pin order and outline included).

=========================== ============= =============
Figure                      Base (q17)    Final (f1)
=========================== ============= =============
Cells after synthesis       21,437        23,464
Cells after repair          19,454        21,343
Flops                       2,996         3,182
Utilization                 51.7%         56.2%
Issue select slack at SS    347.4 ps      241.6 ps
Scan chains                 4 of 749      2 of 796, 2 of 795
=========================== ============= =============

The first RTL patch, with each warp looking up its own table entry every
cycle, synthesized to 25,888 cells (+20.8%), which would not fit 56% in
the outline. The countdown of the specification's section 10 needs one
shared lookup and gave +9.5%.

The final top (run f2) is the base top's routed database under the final
quadrant's views: the swap stage and one round of repair changed one
cell, with setup and hold met (+9 ps at FF). Its first sign-off failed the
``macros`` check, since the database kept the base quadrant's abstract
(11 differences in the Vt-layer obstructions), and that sign-off run was
stopped. The swap stage now reads the base top's DEF under the final
abstracts (run f3). Its timing at the swap equals f2's, but the repair's
detailed routing of the database read from DEF ended with 313 router
violations, and the clean-up stage went from 16 to 46 to 64, so f3 was
stopped. A database read from DEF carries no routing guides, and the
incremental repair then routes far more than the nets it touched. The next
attempt keeps the routed database and replaces only the quadrant's
abstract in it.
