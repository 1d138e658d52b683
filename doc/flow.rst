.. =============================================================================
.. flow.rst  Implementation flow, stage by stage
.. =============================================================================

Kalisz-L1 implementation flow
#############################

1 Stages
========

Each level is built by the same stages, one OpenROAD session a stage, each
reading the database that the stage before it wrote. ORFS runs synthesis
only. A stage runs again only when the content of its inputs (files and
settings, the thread count included) differs from that of its last
successful run, so a change restarts the flow at the first stage that reads
it. The stages are given below.

========== ====================== ============================================
Stage      Script                 Work
========== ====================== ============================================
synth      ORFS                   Yosys at the slow corner, partitions as
                                  black boxes at the top
floorplan  ``floorplan.tcl``      tie cells, scan flops, outline, macros,
                                  pins, taps, power grid
place      ``place.tcl``          port buffers, global placement, the
                                  top's throttle moved to its corner
                                  (``kalisz_place.tcl``), scan stitching,
                                  repair, detailed placement
cts        ``cts.tcl``            clock tree (with the top's trunk and
                                  clean-up, section 6), repair
                                  of setup and hold at the slow and fast
                                  corners
route      ``route.tcl``          global route, repair, detailed route, fill
eco        ``eco.tcl``            repair against the extracted wires, then a
                                  route of the change, in one or more
                                  rounds (section 4)
clean      ``clean.tcl``          the nets named in router violations that
                                  the repair left, routed again in a
                                  session of their own
gds        ``def2stream.py``      GDS merged with the cell and partition
                                  layouts
views      ``views.tcl``          LEF, Liberty at each corner with setup and
                                  hold tables and late and early
                                  clock-to-output tables (section 3), GDS,
                                  netlist, SPEF and SDC of a level
========== ====================== ============================================

``make views-LEVEL`` builds a partition to its hand-off views, and
``make gds-kalisz`` builds the top on the partitions' views.
``make signoff`` builds every level of both revisions and runs the
sign-off command and the project's own checks on each, as the steps below.
``scripts/signoff_all.py`` starts each step when the steps whose results it
reads have ended and its cores are free, out of ``SIGNOFF_CORES`` (the
machine's count by default). Where several steps are ready, the one on the
longest chain starts first: the L1, the top, the final top and the final
top's sign-off, which together take most of the run. A flow step takes the
thread count that its level pins, so its results do not depend on the
schedule. Each step's start, end, exit status and verdict go to
``build/signoff_all/steps.csv``, and its log to ``build/signoff_all/logs``.

=========================== ===== ============================================
Step                        Cores Starts after
=========================== ===== ============================================
``views-l1_cache``          8     start
``views-quadrant``          4     start
``gds-kalisz``              8     both partitions' views
``views-quadrant_final``    4     the base quadrant's views
``gds-kalisz_final``        8     the top's GDS and the final quadrant's views
sign-off of a partition     3, 4  its views (4 for the final quadrant)
sign-off of a top           7     its GDS and its partitions' sign-off runs
scan shift of a level       1     its netlist
``check-select``            1     both quadrants' sign-off runs
``check-flat``,             2     the sign-off runs of the revision's levels
``check-targets``,
``measure-inputs`` and their
``-final`` variants
``--release`` run of a      3, 4  that partition's own sign-off run
partition
=========================== ===== ============================================

A step that fails stops only the steps that need its result. A sign-off
run that ends SIGNOFF FAIL still lets the tops and the own checks that read
it run.

2 Settings
==========

The settings that differ from the tools' defaults are given below, with
their reason.

========================= ================= ===================================
Setting                   Value             Reason
========================= ================= ===================================
Clock wire model          M5                the tree is routed on M5, whose
                                            resistance is a third of the
                                            platform's clock estimate
Clock buffers             BUFx12 (LVT)      one size keeps the levels even
SRAM clock pins           own leaf buffer   joined to the register tree, so
                                            the SRAMs are not clocked ahead of
                                            the registers on a tree of their
                                            own
Hold margin               5 ps              covers the 4 to 6 ps by which a
                                            partition's hold reads worse
                                            inside the top
Setup margin              0                 the sign-off corners are repaired
                                            directly
Quadrant signal layers    M2 to M5          M6 over the quadrants is left to
                                            the top's horizontal wiring
L1 signal layers          M2 to M6
Top signal layers         M2 to M7
Clock layers              M4 up
Global route adjustment   0.25 on all       the top takes 0.15, since its
                          layers            spine runs one track over what
                                            0.25 leaves
Top throttle              south-east        its adder network spread along
                          corner            the spine and overflowed it
                                            (section 5)
========================= ================= ===================================

3 Timing views
==============

Each level's timing views are written by ``views.tcl`` in a session of its
own for each corner (slow, typical and fast), from the extracted wires. With
several corners loaded, the fast view would take the slow corner's
clock-to-output delays. These are the only Liberty views: the top is built
and signed off with its partitions' views, the top's own view is written on
them, and the chip receives the same files (``make handoff``).

The session reads a copy of the level's SDC without its ``set_driving_cell``
lines, since OpenSTA keeps a driving cell over a later ``set_drive 0`` and
``write_timing_model`` would count it into every arc, the clock's included
(release 1.0.1's views carried 26.4 ps of ``BUFx2`` in the quadrant's clock
to output at SS). The copy is read without its timing derates too, and
``write_timing_model`` writes the clock-to-output arcs, the clock tree path
arcs and one scalar setup and hold constraint a pin and edge, all at ideal
edges. ``view_constraints.tcl`` then times every constraint of the model
again with STA in the same session: the data delay from the input, taken at
0 ps from its clock's edge, plus the register's setup time less the capture
clock's insertion delay, and for hold the late insertion plus the hold time
less the early data delay. At ideal edges without derates each figure must
equal the model's within 0.5 ps, or the stage fails; on the partitions every
figure equals the model's to 0.00 ps. The SDC's derates are then read, and
each constraint is timed again at clock-pin transitions of 0, 40, 80 and
160 ps (``related_pin_transition``) and input transitions of 0, 40, 80 and
160 ps (``constrained_pin_transition``). Release 1.0.1's top gave the
quadrants' clock pins edges of about 120 ps at SS from its spine (run k27,
with a buffer at each partition's clock pin, gave 15.1 ps at u_quad2 and 18.0 ps at u_l1),
so the clock index reaches 160 ps. These tables replace the scalar values,
and each data input gets a ``max_transition`` of 160 ps, the edge up to
which its table holds, which the top's repair keeps. The top's reset inputs
end at max-delay exceptions with their clock latency ignored, and its scan
enable at multicycle paths of two clocks, which a register's margin and
clock delay do not describe: ``VIEW_SCALAR_PINS`` keeps the model's scalar
constraints on ``rst_n``, ``presetn`` and ``scan_en`` of the top's view.

``write_timing_model`` gives each output one clock-to-output arc: the late
arrival at the port over the net's total load, at an ideal clock edge and
without derates, with the partition's own wire to the port as the pin's
capacitance and the driving cell's transition. A partition's clock pin
inside the top sees an edge that is not ideal (up to about 120 ps at SS
in release 1.0.1's top), and hold at the top's registers needs the early
arrival, which the model does not give, so the top read
the late arc at an ideal edge for both: ``make measure-inputs`` found the
arcs up to 41.6 ps optimistic in setup and 17.8 ps in hold (run k26).
``view_outputs.tcl`` therefore times every arc again in the same session,
first with no load on the port beyond the partition's own wire. At an ideal
edge without derates the late arrival must equal the model's figure at the
pin's capacitance within 0.5 ps, and the port's transition must not be
faster than the model's, or the stage fails; the port's transition comes
after the partition's wire and is up to 51 ps slower than the driving
cell's at SS on the L1's longest output wires.

The model takes the load on the driving cell, ahead of the partition's own
wire, where the top's load sits behind that wire's resistance: the L1's
``cpl_load_*`` outputs have 1.8 to 3.1 kOhm of wire to their pins, and at
the table's largest load (184 fF) the model was up to 329 ps short of STA.
OpenSTA does not add a port's ``set_load`` to its net's parasitics (below
the wire's capacitance the arrival stays as it is, above it the lumped load
replaces the network), so each load of the model's table is written as a
capacitance at the port's node into a copy of the partition's SPEF, which
the session reads in turn. At each load the late and the early arrival and
the port's transition are then taken with the SDC's derates at clock-pin
transitions of 0, 40, 80 and 160 ps (``input_net_transition`` of ``clk``),
and those figures are the tables. Each output's tables have their own
loads: the model's, with the last load at or below the pin's own
capacitance moved onto it, so that the table holds STA's figure at that
capacitance and interpolates between STA's figures above it (a grid that
straddled it left the top 6.1 ps optimistic in hold at the L1's
``cpl_load_warp[5]``, run k29); a load below the pin's capacitance, which
no top can give, takes the figure at that capacitance moved by the model's
difference between the two loads. The report of each
corner records the model's largest distance from STA over the loads
(``load dependence``). Each output then has
two arcs from ``clk``, the late one and the early one. OpenSTA keeps only
the first of two timing groups with the same pins and type, so the two
carry complementary conditions on the clock pin itself (``when : "clk"``
and ``when : "!clk"``), which no case analysis makes constant; a timing
analyser then keeps both as state-dependent arcs and takes the larger
arrival for setup and the smaller for hold. A
reader derates a partition's arcs as a cell's, so the derated arrivals,
which carry every derate inside the partition (the SRAMs' 10% included),
are divided by the SDC's global 5% cell derate, which the top's SDC applies
again. ``make test-views`` shows both checks of the views stage refusing a
model figure moved by 5 ps (``tests/cases/view_tables_bad``, whose output
has a 400 Ohm wire in ``tiny.spef``).

A table over a lumped load cannot give what a long top wire does behind the
pin: the view's transition at the pin and the top's wire are degraded one
after the other, where flat timing degrades the driving cell's edge once
over both wires. On run k27, with the tables above, the quadrants' outputs
behind 17 to 21 fF of top wire stayed up to 13.4 ps optimistic in setup at
FF (runs/timing_views.rst, section 9). The top therefore puts a buffer at
every partition output with more than 5 fF of top wire (section 5), and the
view drives a short stub. A ``max_capacitance`` on the view outputs was
tried first and withdrawn (run k28): the flow's OpenSTA does not check a
Liberty limit on the partitions' pins while the sign-off does.

The tables move the constraints as below from the scalar values at the
same ideal edges, which the top and the chip would otherwise have used
(slow corner, clock at 0 ps, input at 0 and 80 ps, the ``*_constraints.rpt``
files of the views stage).

============ ================== ================
Level        Setup              Hold
============ ================== ================
quadrant     +9.6 to +74.2 ps   -14.2 to +12.3 ps
l1_cache     +12.6 to +76.5 ps  -11.4 to +22.8 ps
============ ================== ================

The abstract LEF blocks every layer that the partition uses for signals. On
the quadrant it leaves M6 open, where only the supply straps lie, and those
stay in the LEF as supply pins.

4 Extracted-wire repair
=======================

The eco stage repairs slew, hold and setup against the parasitics extracted
from the routed wires, routes what changed and extracts again. A level's
``eco.mk`` sets its margins and how the change is routed:

* ``full`` routes every signal and clock wire afresh after the repair. The
  quadrant uses it (one round).
* ``incremental`` locks every cell that the repair did not add or resize
  while the new ones are legalized, and takes the wires off only the nets
  whose pins changed, moved or changed master; the global router routes
  those again and the detailed router patches them in. Where the detailed
  router stops on a pin without an access point (DRT-1231), that pin's net
  loses its wires too and the router runs again. The clock tree keeps its
  wires, so the clock arrivals that the hold repair used stay as they were.
  The L1 and the top use it, with 20% of slew margin and 10 ps of hold
  margin, the L1 in up to two rounds and the top in up to three: on run
  k31 the top's second round left two slew misses on its own new wires,
  which the sign-off failed, and on run k32 the third round left none. A
  round runs only while the one before leaves a miss.

The router can leave violations between the new wires and old ones that it
does not move. Rerouted in the repair's own session they came back, so the
clean stage takes the wires off every net that they name and routes those
nets again in a session of its own. Without violations it passes the
repaired database on unchanged.

On the L1, a full route after the repair moved the clock arrivals at the
SRAMs and lengthened some nets by more than any margin covered (run
records of l15 and l16).

Release 1.0.1's repair of the top timed ``l2req_ready`` 100 ps later than
its budget, because that release's views gave the L1's input a setup value
taken at an ideal edge and without derate, which flat timing of run k23
missed by 14.2 ps. The views' constraint tables now carry both (section 3),
and the margin is gone: the top is repaired on what flat timing sees.

The final revision's top starts from the base top's routed database. Its
swap stage reads each partition's abstract again as a library of its own,
checks that the pins and the size are unchanged, gives every instance the
new master and removes the old one, so that the wires and their routing
guides stay. A database keeps the abstract that it was built with, and one
read from DEF has no guides, so its repair routed far more than it touched
(run f3). The swap stage can then run a clock ECO (``ECO_CLOCK_DELAYS``):
delay buffers ahead of named registers (``clock_delays.tcl``), placed with
every other cell locked, and an incremental route of the nets that they
split, ahead of the eco stage's repair.

5 Top placement
===============

The throttle's suffix sums are an adder network of about 12,000 cells
between its own registers. Left free, the placer spread it along the spine,
where its nets were two thirds of the 750 that crossed the spine's middle,
and the global route then took detours round the die (run k9). The
placer's own regions diverged on this design (GPL-0305 and GPL-0307), so
``kalisz_place.tcl`` moves the throttle after global placement in two
incremental passes: the throttle and its register file alone, with every
other cell held and the rest of the core blocked, then every other cell,
with the throttle held. A throttle cell is one of the registers of the
throttle, of its register file or of the decay timer, or a combinational
cell whose fan-out reaches only those registers. The step fails if any
throttle cell ends outside the corner.

The repair places buffers on each net's Steiner tree, which can lie over
the L1. After each repair of the placement stage, ``kalisz_repair.tcl``
moves every cell that lies over the L1 or its halo straight up into the
spine, or straight down into the edge band under the L1 where more of the
pins that it joins lie there. Left to the legalizer, such buffers went to
whichever free row was nearest, and their wires then ran round the L1.

After global placement and ahead of the repair, ``partition_outputs.tcl``
puts a ``BUFx4f_ASAP7_75t_L`` just outside the partition's halo, level with
the pin, at every partition output whose top net carries more than 5 fF of
wire (``PARTITION_OUTPUT_WIRE``, estimated from the placement), and the
buffer drives every load of the net (section 3: a view's output tables hold
for a short stub, not for a long top wire). On run k28's global placement
the step buffered 321 of 1,764 partition outputs.

The port buffers go in ahead of the scan stitch, so a top scan input has
no loads when they are placed, and its chain's first flop then met the
port directly unless the hold repair later put a buffer on the net (run
k30 failed the sign-off's ``port_buffers`` item at ``scan_in[23]``). After
the first repair, ``port_inputs.tcl`` (from ``kalisz_repair.tcl``, once a
session) puts a ``PORT_INPUT_BUFFER`` (``BUFx2_ASAP7_75t_L``) at the pin of
every top input whose loads include a cell other than a buffer, and moves
those loads behind it; on k30's floorplan it buffered four inputs. The
partitions' flow is unchanged.

Each partition is placed on a multiple of the M5 and M4 track pitch, so
that its pins stay on the top's tracks.

6 Top clock tree
================

The core clock reaches the top through a trunk of three BUFx12 buffers
(``kalisz_trunk.tcl``): one under the clk pin, one halfway down the channel
between u_quad1 and u_quad2 and one in the spine. Its instances are named
``clk_trunk_buf_N`` and its nets ``clk_trunk_net_N``: a Verilog netlist
cannot hold a wire and an instance of the same name, and the sign-off's
netlist reader stops on such a pair. The tree builder grows the partitions'
tree and the register tree from the trunk's end.

``kalisz_clock.tcl`` then changes the tree in six ways before the
repairs, each for a cause seen on a built tree:

* A register that the builder left on an inner net of the tree, beside
  the leaf buffers of that net, moves to the nearest leaf buffer's net
  (run k18: 99 ps of clock slew at TT on one register, against 60 ps).
* The L1's clock pin moves from the partitions' tree, two buffers after
  the trunk's end, to the trunk's end itself. The L1's own tree is deeper
  than a quadrant's, and its port registers came out up to 422 ps against
  the top's registers' mean of 353 ps in the flat timing of run k20 at the
  slow corner (bound 62.5 ps).
* A last-level branch buffer whose leaf buffers see more than 100 ps of
  slew at the slow corner moves to the centroid of those leaves. The
  builder had left three of them up to 75 um away, next to the level
  above (run k19: 154 ps at their leaves).
* The leaf buffers west of the trunk's end get a branch of their own:
  repeaters every 80 um along the spine from the trunk's end to their
  middle, then a binary tree split at the median abscissa, and delay
  buffers at its start while they bring its registers' mean arrival nearer
  that of the others. The builder had fed them from the registers' mass in
  the east corner, on branches that ran east and back west along the
  spine; their registers were up to 56 ps behind the mean arrival of the
  registers on port paths (run k19), against the specification's 5% of
  the period. With repeaters every 40 um (run k21) the branch had ten
  levels to the trunk's six, and flat timing put its registers at 360 to
  387 ps against 310 to 350 ps east of the trunk.
* One delay buffer goes between the clock pins of u_quad1, u_quad2 and
  u_l1 and their nets. In run k21 the builder fed the four quadrants'
  pins from one net in the spine, so the two beside the trunk were
  clocked about 26 ps before the two at the spine's ends, and flat timing
  at the slow corner missed the boundary skew bound of 62.5 ps at u_l1
  (80.6 ps) and u_quad2 (63.9 ps). Their port registers stood at 304 to
  344 ps (u_l1), 320 to 328 ps (u_quad2) and 326 to 334 ps (u_quad1),
  against 348 to 359 ps in the outer quadrants and 310 to 387 ps at the
  top's registers on the same ports. On the placed tree of run k21 the
  buffer adds 23 to 25 ps, and the shorter west branch takes 28 ps off the
  top's latest port registers, so every pair is expected within about
  55 ps.

* One tree buffer goes ahead of the fan-out stage's store-completion
  registers (``u_fanout.quad_store_reg*`` and ``quad_store_warp*``,
  ``clock_delays.tcl``), which sit on an early leaf. Flat timing of run k26
  at the slow corner, on the flow's extracted wires, put them at 312.7 to
  313.0 ps against a mean of 351.1 ps, and u_quad3's store registers that
  they feed at 376.0 ps: 63.1 ps of boundary skew, against 62.5 ps.

With the register tree's three, the spread of the leaves' mean register
arrivals at
clock tree synthesis (slow corner, placement parasitics) went from
-32/+56 ps (run k19) to -32/+27 ps around that mean (run k20).
Moving every branch buffer to the centroid of its loads was also tried on
the tree of run k18; it widened the spread and was left out.
