.. =============================================================================
.. checks.rst  Own checks of the targets that sign-off leaves out
.. =============================================================================

Kalisz-L1 own checks
####################

1 Scope
=======

Kalisz-L1 is signed off level by level. The signoff command judges
``quadrant``, ``l1_cache`` and ``kalisz`` each on its own layout, and times
the top with the partitions as their Liberty views. The targets of the
Kalisz-L1 block implementation specification (section Targets) that span
levels, or that the command does not measure, are held by the checks
below.

============================== ============================= =======================
Check                          Targets                       Command
============================== ============================= =======================
``scripts/targets.py``         utilization, channels, SLVT,  ``make check-targets``,
                               shared IR drop, latency       ``-final``
``scripts/flat_timing.sh``     flat slack, clock arrival at  ``make check-flat``,
                               the partition boundaries      ``-final``
``scripts/select_slack.tcl``   issue select slack of both    ``make check-select``
                               quadrant revisions
``scripts/crossing_resets.py`` APB registers read on the     ``make check-resets``
                               core clock are reset only
                               through ``pclk`` registers
============================== ============================= =======================

The ``-final`` targets run each check on the final revision. Three
measurements support the documents and judge nothing:
``scripts/input_transition.tcl`` (``make measure-inputs``, section 3),
``scripts/compare_views.py`` and ``scripts/view_derates.tcl``, which compare
timing views arc type by arc type, and ``scripts/install_monitor.sh``, which
counts the L1's install writes over the base bench's runs.

Each check prints one line per item in the form ``PASS|FAIL item figure limit``,
followed by the detail of the measurement, and exit with 1 if any item
fails. An input that is missing or cannot be read or parsed fails the items
that need it. It never turns into a pass or a skipped item.

2 Targets check
===============

2.1 Inputs
----------

``targets.py`` runs ``targets.tcl`` in OpenROAD once for each level's
database, with two threads, and reads the sign-off reports directly. Its
inputs are given below, with the defaults of ``scripts/checks.mk``.

====================== ================================================ ========================
Input                  Default                                          Variable
====================== ================================================ ========================
Routed database        ``build/flow/LEVEL/route/LEVEL.odb``             ``TARGETS_DB_LEVEL``
Sign-off report        ``build/signoff/LEVEL/report.json``              ``TARGETS_REPORT_LEVEL``
Bench figures          the top's sign-off report                        ``TARGETS_BENCH_REPORT``
Quadrant target        52 (base revision), 56 for the final revision    ``TARGETS_QUADRANT_PCT``
Crossing database      ``build/flow/kalisz/clean/kalisz.odb``           ``TARGETS_CROSSINGS_DB``
Crossing tables        ``build/checks/targets/crossings``               ``TARGETS_CROSSINGS``
====================== ================================================ ========================

``make check-targets-final`` runs the same items on the final revision:
the final quadrant's and the final top's databases and sign-off reports,
the final top's routed database for the crossing tables, the base L1, and a
quadrant target of 56%. Its results go to ``build/checks/final``.

``TARGETS_STAGE`` moves every database to another flow stage, for example
``TARGETS_STAGE=place`` while the levels are not yet routed. A DEF is read
in place of an odb when its LEF files are given with ``--lef``. The crossing
database stays the one that the top's sign-off reads, so that the crossing
tables match its IR tables (section 2.3).

2.2 Items
---------

The items and their bounds are given below.

================================== ===================================== =============
Item                               Figure                                Bound
================================== ===================================== =============
``utilization/quadrant``           cells, taps and macros over the core  51.5% to 52.5%
``utilization/l1_cache``           cells, taps and macros over the core  55.5% to 56.5%
``channel/u_quadN-u_quadN+1``      gap between neighbouring quadrants    at most 12 um
``channel/spine``                  height of the spine above ``u_l1``    at most 12 um
``slvt/LEVEL``                     SLVT share of the standard cells      at most 32%
``ir/RAIL``                        top's drop plus the worst partition's at most 2%
``ir_top_cells/RAIL``              top's own cells plus worst partition  at most 2%
``ir_crossings/RAIL``              worst pin node fed through the top's  at most 2%
                                   cuts, plus its partition's own drop
``latency/issue_to_data_cycles``   bench figure ``issue_to_data_cycles`` at most 8
``latency/score_loop_cycles``      bench figure ``score_loop_cycles``    at most 8
================================== ===================================== =============

Utilization is counted as the signoff command counts its placement figure
``utilisation_pct``. Standard cells, taps and macros are summed over the core
area, and fill and decap cells are left out. In ASAP7 both fill and decap
cells are of LEF class CORE SPACER. A level passes within half a point of
its target, which is the step that the row and site grid leaves when an
outline is sized to a target. The bad case holds the L1 at 55.1%, which
fails against 56%.

The channels are read from the top's database, from the boxes of the
partition instances. Following the Kalisz-L1 floorplan, section 1, a
channel is the gap between two neighbouring quadrants of the north row
(6 um in the plan), and the spine between that row and ``u_l1`` (12 um in
the plan) counts as a channel too. The spine holds the top's own logic and
is reported as its own item, as the largest distance from the north edge of
``u_l1`` to the south edge of a quadrant above it. A gap that is negative
(overlapping boxes), a missing or unplaced partition or quadrants that do
not face each other fails the item.

The SLVT share is taken at each level over its own standard cells, whose
master ends in ``_SL``. Fill, decap, taps and macros are left out, and the
partitions are not counted at the top. Both counts are printed.

The static IR limit of 2% per rail is shared between the levels (Kalisz-L1
design specification, section 7). For each rail the top's drop is added to
the larger of the quadrant's and the L1's. The drop of each rail is read
from the items ``drop/NET`` of the ``ir`` check in each level's report, and
the worst of them must equal the report's figure ``ir_drop_pct``. A level
whose report has the figure but no rail items counts the figure on every
rail, which can only overstate the sum.

The sign-off's static analysis places each partition's whole current at
the middle of its supply pins: in run k20 the L1's 109 mA entered the top's
grid at x 152.172 um on each of its 18 M6 VDD pins, 4.97 mA of it through
the one M7 strap 1.3 um away (``ir/VDD.current.csv`` of the top's sign-off
run). The drop that it reports at ``u_l1`` and at the quadrants is
therefore that of the vias next to those points, not of the top's grid,
which feeds each partition over every crossing of its M7 straps with the
partition's M6 pins. The items ``ir_top_cells/RAIL`` stand in for the
top's share while that is so: the worst drop at the top's own instances,
read from the same analysis's ``ir/RAIL.voltage.csv`` with the partitions'
nodes left out, plus the worst partition's own drop. The supply comes from
the report's item (drop in mV over drop in %), and a rail is taken as a
supply rather than a ground when its median node voltage is above half the
supply. A missing table, an unparsed row or a table without a top-level
instance fails the item. The drop of the cuts from the top's straps into the
partitions' pins is left to the items ``ir_crossings/RAIL`` (section 2.3).

The two latencies come from the bench figures that the signoff command
records in ``report.json`` as ``bench_NAME``, taken from the workload run.
The figure fails when it is missing, and when the report's bench check did
not pass.

2.3 Partition crossings
-----------------------

The top's M7 straps feed each partition through the V6 arrays where they
cross its M6 supply pins (Kalisz-L1 floorplan, section 5). Each level's
analysis holds its own supply pins at the supply. The partitions' current
tables show no current along their M6 pins, and the top's none along its
M7 straps, which are its supply pins. Neither level therefore counts the
arrays or the stretch of pin between two crossings, and the items
``ir_crossings/RAIL`` add both for every partition instance and rail.

``make check-targets`` first runs ``ir_crossings.tcl`` in OpenROAD on the
crossing database and writes one table per rail, ``RAIL.csv``, into the
crossing folder. Its columns are given below.

========================================== ============================================
Column                                     Content
========================================== ============================================
``instance``, ``master``, ``terminal``     partition instance, level and supply pin
``pin``, ``pin_layer``, ``pin_xmin`` to    index of the pin shape, its layer and box in
``pin_ymax``                               the partition's own coordinates
``x``, ``y``, ``local_x``, ``local_y``     centre of the crossing, at the top and in the
                                           partition
``strap_layer``, ``strap_xmin`` to         the top's strap, its box at the top, and 1 if
``strap_ymax``, ``strap_is_pin``           a supply pin of the top covers it
``cut_layer``, ``cuts``                    cut layer, and the cuts inside the overlap of
                                           strap and pin
``cut_ohms``, ``pin_ohms_per_square``,     resistances of the database's layers
``strap_ohms_per_square``
========================================== ============================================

A pin shape that no strap crosses gets one row with empty crossing and strap
fields. The instance transform is checked against the instance box. A
table is renamed into place only when it is complete, so a failed
extraction leaves none, and the items then fail on the missing table and
name the extraction's log.

The load on each pin comes from the partition's own sign-off run. Its table
``ir/TERMINAL.current.csv`` gives the current of every via that leaves the
pin layer, which is the power of the region below that point at the supply.
These currents must add up to the partition's ``power_mw`` over its supply
within 1%, and a via that lies on no pin shape of the crossing table fails
the item. The current is thus shared by region and never evenly.

Each pin shape is solved as a resistive line along its length. The vias
are its loads, and each crossing with cuts joins it to the strap through
the cut resistance over the number of cuts. The pin's resistance per um is
its sheet resistance over its width. The currents of the crossings follow
from the solution, so the current of a crossing without cuts moves to its
neighbours, and a pin that draws current but meets no crossing with cuts
fails the item as having no path. The figure is the largest drop at a node
of any pin, in % of the top's supply, plus the partition's own drop on that
rail (item ``drop/RAIL`` of its report). The detail names the node, the
crossing nearest to it and the three parts of its drop (top, cuts and pin),
followed by one line per instance.

The top's drop at a crossing is bounded by the sum of current times
resistance over all segments of that strap in the top's table
``ir/RAIL.current.csv``. A strap that is not one of the top's supply pins,
or that has no segment in the table, fails the item.

The numbers are read at every run. Their values on run k21 are given below.

=================== ==================================== ==========================================
Number              Value on run k21                     Source
=================== ==================================== ==========================================
V6 cut              8.2 Ohm per cut                      database's V6 layer, set by the ASAP7
                                                         platform's RC settings (``set_layer_rc
                                                         -via V6 -resistance 8.20E-03``, in kOhm)
M6 pin              0.380 Ohm per square, 0.288 um       database's M6 layer (11.86 Ohm/um at the
                    wide, so 1.32 Ohm/um                 0.032 um minimum width), pin shapes
M7 strap            0.401 Ohm per square, 0.544 um wide  database's M7 layer, strap boxes
Cuts per crossing   6                                    crossing table
Supply              700 mV                               top's ``ir_drop_mv`` over ``ir_drop_pct``
Partition current   109.0 mA (``l1_cache``), 18.37 mA    partition's current table, against its
                    (``quadrant``)                       ``power_mw`` of 76.30 and 12.86 mW
=================== ==================================== ==========================================

The ASAP7 technology LEF gives no cut resistance, and the platform's
extraction rules hold no via entries, so the RC settings are the kit's only
value for V6.

pdngen's default M6 to M7 array broke the V6 spacing rule, so the flow sets
a cut pitch of 0.34 x 0.08 um. Each crossing then holds one array of 6 cuts
of 0.032 um, 2 across the 0.544 um strap and 3 along the 0.288 um pin. On
run k21 every one of the 906 crossings of each rail has its 6 cuts, except
14 VSS crossings of ``u_quad3``. There the strap at x = 282.068 um overlaps
the west ends of the quadrant's VSS pins by 0.012 um, which holds no cut,
and their current is taken by the next crossing 10.8 um east. The busiest
crossing carries 3.59 mA (``u_quad2``, VDD), so its cuts drop 4.9 mV
(0.70% of the supply). That is within the top's 1% share, which runs from
its M7 pins to the partitions' pins (Kalisz-L1 design specification,
section 7), and with the partition's own drop it comes to 1.31% on VDD
and 0.99% on VSS. Six cuts are thus enough for the arrays themselves.

The pins between crossings are not. The results on run k21 are given below.

====== ======== ==================================== ======== ======== ======== =========
Rail   Figure   Worst node (partition coordinates)   Top      Cuts     Pin      Partition
====== ======== ==================================== ======== ======== ======== =========
VDD    2.479%   ``u_quad3`` pin 13 (71.061, 1.977)   0 mV     3.32 mV  9.80 mV  0.605%
VSS    2.417%   ``u_l1`` pin 6 (123.000, 60.993)     0 mV     3.28 mV  10.00 mV 0.521%
====== ======== ==================================== ======== ======== ======== =========

The straps stand 10.8 um apart, and both nodes lie where an SRAM's M5
straps meet the pin, 4.7 and 5.1 um from the nearer strap. On VDD every
quadrant (2.19% to 2.48%) and the L1 (2.44%) fail, and on VSS the L1. More
cuts would remove at most the 3.3 mV of the cuts.

The items leave out the following:

- the top's grid above its M7 straps, which its analysis and this check
  both take as ideal supply pins,
- current that flows between two pins through the partition's own M5
  straps when a pin sags, because the partition's vias are fixed loads, so
  the pin's drop is if anything overstated, and
- the place of the partition's own worst drop, which is added to the worst
  pin node wherever each of them lies.

3 Flat timing check
===================

3.1 Session
-----------

``flat_timing.sh`` runs one OpenSTA session (``sta``, two threads) for each
corner, and ``flat_timing.tcl`` inside it reads the inputs below.

========== ===================================================== ================================
Corner     Liberty                                               Parasitics
========== ===================================================== ================================
slow       SS files of the flow's platform lists (LVT, RVT,      ``parasitics/SS.spef`` of each
           SLVT) and the SRAM views                              level's sign-off run
fast       FF files of the same lists                            ``parasitics/FF.spef``
========== ===================================================== ================================

The Liberty lists are taken from the platform settings of the ``kalisz``
level, so they are those of the flow. Each level's final netlist
(``layout/final.v`` of its sign-off run) is read, and ``kalisz`` is linked
with the partitions as netlists, not as their Liberty views. The top's SPEF
is read first and each partition's with ``read_spef -path`` on every
instance (``u_quad0`` to ``u_quad3``, ``u_l1``). The partitions' nets are
joined to the top's at the hierarchical pins that the top's SPEF names.
Under ``-path`` OpenSTA left out the coupling lines of a partition's SPEF
that have a node named by a partition port: the flat net of
``u_l1/cpl_load_reg[3]`` carried 7.4 fF of wire where the L1's SPEF and
the top's give 10.0 fF, the 2.6 fF missing being exactly those lines, and
the hold slack of the path through it came out 8.3 ps smaller than with
them (run k27, slow corner). Each partition SPEF
is therefore read as a copy in which ``scripts/ground_couplings.py`` has
written every coupling capacitance as a ground capacitance of its own net's
node, as OpenSTA grounds the coupling capacitances that it keeps; the copy
fails, and the session with it, on a coupling line neither of whose nodes
lies on the net.

``constraints/kalisz_func.sdc`` is then read with ``SIGNOFF_MODE``,
``SIGNOFF_CORNER`` and ``SIGNOFF_ROLE`` set as in a sign-off session, and
with ``clock_tree_built`` set, so that its port budgets count from the
register nearest the mean arrival. Clocks are propagated.

``make check-flat-final`` runs the same session on the final revision: the
final top's and the final quadrant's sign-off netlists and SPEF, with the
base L1's.

``make measure-inputs`` runs two more sessions with a copy of the SDC
without its driving cell, and with ``input_transition.tcl``,
``partition_pins.tcl`` and ``port_clock.tcl`` sourced in that order once
the items are judged (``flat_timing.sh --extra``). One is flat, and the
other reads the top's netlist alone with the partitions' views
(``--liberty``), as the top is built and its own view is written.

* ``input_transition.tcl`` writes ``input_transition_CORNER.rpt``: the
  worst setup and hold slack of each group of the top's inputs, timed from
  its clock edge with no input delay, at an ideal edge of 0 to 200 ps and
  with the SDC's ``BUFx2``.
* ``partition_pins.tcl`` first puts every other input and every output at
  0 ps from its clock's edge, since a port budget counts from the register
  nearest the mean clock arrival, which is not the same register in the
  two sessions. It then writes ``partition_pins_CORNER.tsv``: the worst
  setup and hold slack of the path ends through every partition pin but
  the clock, inputs and outputs, so that both sessions see the edge that
  the top's wires give the pin. A pin's own slack would leave out the clock
  reconvergence pessimism removal, which a path end includes.
* ``port_clock.tcl`` writes ``port_clock_CORNER.rpt``: the clock arrival,
  mean and range, at the registers on the top's port paths, by clock and
  side.

``compare_inputs.py`` then subtracts each flat slack from the view-based
slack at the same edge and fails where a view is more than 5 ps optimistic,
for any group, direction and check at either corner; the largest pessimism
is printed too. ``make measure-inputs-final`` does the same on the final
revision. ``make test-inputs`` runs ``compare_inputs.py`` on two bad cases
in ``tests/cases/compare_inputs_bad``, an optimistic view and a missing
table, each of which must fail. The flat items of these sessions are not
the check's, since their SDC has no driving cell. The Kalisz-L1
integration notes, section 9.2, give the tables.

3.2 Items
---------

The items of each corner are given below.

=========================== ================================================= ==============
Item                        Figure                                            Bound
=========================== ================================================= ==============
``sdc/CORNER``              SDC objects not found in the flat netlist         0
``parasitics/CORNER``       drivers with missing or partial parasitics        0
``setup/CORNER``            worst setup slack over the hierarchy, with TNS    at least 0
``hold/CORNER``             worst hold slack over the hierarchy, with TNS     at least 0
``skew/CORNER/INSTANCE``    worst difference of clock arrival between the     at most 62.5 ps
                            registers on the two sides of one port
``arrival/CORNER/INSTANCE`` worst distance from the flat mean arrival of a    at most 62.5 ps
                            register on the partition's port paths
=========================== ================================================= ==============

The parasitics item counts the drivers that ``report_parasitic_annotation``
finds without a wire, or with part of one, after all SPEF files are read;
its list is written to ``annotation_CORNER.rpt``. A top input port that
drives no pin (the top's ``apb_paddr[1:0]``, since the registers are word
addressed) has no wire to annotate: it is named in the item and not
counted.

The bound is the signoff command's clocks rule for ASAP7 port registers,
5% of the ``core_clk`` period of 1.25 ns. It is derived from the period in
the SDC.

A register's arrival is the mean of its early and late clock latency at the
rising edge, as for the port budgets. The mean is taken over every
``core_clk`` register of the flat design, memories left out. For each pin of
a partition instance the registers inside are found among its fanout (an
input) or fanin (an output), and those outside among the other side, which
is the top's own logic or another partition. The pair of registers with the
largest difference gives the pin's figure, and the worst pin gives the
item, printed with both registers and their arrivals.
``boundary_CORNER.tsv`` lists every pin. A pin that faces a top port has no
register outside and counts only towards ``arrival``.

3.3 Ideal clocks
----------------

Before the layouts are routed the check can run on a flow stage's netlists
(``make check-flat FLAT_STAGE=place``). No SPEF is read, so clocks stay
ideal and wires have no load. Slack is then that of ideal clocks, and every
``skew`` and ``arrival`` item fails with the figure ``ideal``, because no
insertion delay is measured. Note that the SDC's driving cell on ``clk``
then drives the whole unbuffered clock net, which puts every register many
ns late by the same amount. That offset cancels in every difference.

4 Issue select check
====================

``select_slack.tcl`` times the select of the Kalisz-L1 design specification
(section 10.3) on the sign-off database of ``quadrant`` and of
``quadrant_final``, with the SS parasitics of that run, the SS Liberty of
the platform and the function-mode SDC read as in a sign-off session. The
select runs from the eligibility and age registers (``u_arbiter.eligible*``,
``u_arbiter.age*``) to any register of the arbiter, and its worst setup
slack must be at least 10% of the period (125 ps). A missing file, or a
database without those registers, fails the item. The check was seen to
fail once with a bound of 400 ps (241.6 ps on ``quadrant_final``), with a
missing SPEF, and on the L1's database, which has no arbiter.

5 Bad cases
===========

``make test-checks`` runs each check on the cases below. A case passes only
when the check exits with 1 and prints every line of the case's ``.expect``
file, so a crash or a failure for another reason does not count.

=================================== ================================================= ===================================
Case                                Input                                             Lines expected
=================================== ================================================= ===================================
``targets_bad``, values             a DEF of each level and reports that miss the     FAIL on quadrant utilization
                                    targets as listed on the right, while the L1's    (0.53%) and L1 utilization (55.1%),
                                    and the top's SLVT meet theirs                    the channel between
                                                                                      ``u_quad1`` and ``u_quad2`` (14 um),
                                                                                      the spine (15 um), quadrant SLVT
                                                                                      (6 of 10), IR on VDD (2.1%, and
                                                                                      2.1% of the top's own cells with
                                                                                      a quadrant node of 100 mV left
                                                                                      out), issue latency (9), the
                                                                                      missing score-loop figure and
                                                                                      ``ir_crossings`` (no IR current
                                                                                      tables), PASS on the rest
``targets_bad``, inputs             a missing top database, L1 report and crossing    FAIL with the reason on every item
                                    folder, and a bench report cut short              that needs them
``targets_bad``, crossings          crossing tables of 4 straps over one pin shape    FAIL ``ir_crossings/VDD`` (2.962%,
                                    a rail, with ``u_quad1``'s VDD array at local     13.141 mV on 10 um of pin) and
                                    x = 15 um and all VSS arrays of ``u_l1``'s pin    ``ir_crossings/VSS`` (no path), and
                                    1 removed, 2 mA at each crossing and 0.1 mA on    0.890% to 0.987% on the instances
                                    one top strap                                     with every array
``flat_timing_bad``, values         two copies of a small partition, one with a       FAIL on setup, hold and both items
                                    6 kOhm clock wire and one with a short one,       of ``u_right``; PASS on ``u_left``
                                    and an 80 kOhm wire from ``u_left`` to the top
``flat_timing_bad``, inputs         the same with a missing SPEF at the slow corner   FAIL ``flat/slow`` with the reason,
                                                                                      the fast corner still judged
``flat_timing_bad``, parasitics     the top's SPEF without the wire of one loaded     FAIL on ``parasitics`` at both
                                    output, both partitions with the short clock      corners (1), with the unloaded
                                    wire, and an input that drives nothing            input named and not counted
``flat_timing_bad``, coupling       the values case with a third SPEF for ``u_left``  FAIL ``flat/spef`` from
                                    at the slow corner, whose ``in_data`` net holds   ``ground_couplings.py``
                                    a coupling line between two other nets' nodes
``view_tables_bad``, constraints    the timing model of a small netlist (an input     ``view_constraints.tcl`` refuses the
                                    register and an output register behind a clock    model: STA differs from it by
                                    buffer) with its first setup constraint moved     -5.00 ps
                                    by 5 ps
``view_tables_bad``, outputs        the same model with its clock-to-output arc's     ``view_outputs.tcl`` refuses the
                                    first delay row moved by 5 ps, after the          model: STA at the port departs
                                    constraint tables have passed                     beyond the tolerance
``crossing_resets_bad``, values     three APB registers read on the core clock: one   FAIL on the first two with the path
                                    reset by a synchronizer that presetn clears at    from presetn, PASS on the third
                                    once, one whose load is gated by a flag that
                                    presetn clears, and one reset through sampled
                                    presetn
=================================== ================================================= ===================================

``make test-views`` runs the two ``view_tables_bad`` cases, after the same
netlist and model unchanged, which both checks of the views stage must
pass (``tests/cases/view_tables_bad/view_tables.tcl`` with the kit's slow
Liberty files).
