.. =============================================================================
.. timing_views.rst  Tops built on the views they hand off; their clock
.. =============================================================================

Timing views and the tops built on them
#######################################

These runs follow release 1.0.1 (commit d1a94c8). They change how every
level's timing view is written, rebuild the base top on the new views
(runs k26, k27 and k28) and derive the final top from it (runs f8, f9 and
f10). The
partitions' layouts are those of release 1.0.1 (runs q19, l23 and f6):
only their views were written again. The builds ran in one build folder
that started as a copy of release 1.0.1's, so a stage ran again only where
its inputs changed. No ``make signoff`` of a clean checkout was made, and
no sign-off run with ``--release``.

1 The views
===========

``views.tcl`` now writes the only Liberty views, each corner in a session
of its own, from the SDC without its driving cells, with setup and hold
tables over the clock pin's and the input's transition that carry the
SDC's derates (Kalisz-L1 implementation flow, section 3). Every scalar
constraint of ``write_timing_model`` was first timed again by STA at ideal
edges without derates, and equalled the model's to 0.00 ps on the quadrant
(338 constraints a corner), the L1 (674) and the final quadrant (338).

The change of each partition's arcs from the views that release 1.0.1's top
was built with is given in the Kalisz-L1 integration notes, section 9.4
(``scripts/compare_views.py``). The clock-to-output arcs lost the
``BUFx2`` (26.4 ps on the quadrant, 40.8 ps on the L1 and 29.6 ps on the
final quadrant at SS; 10.5, 14.6 and 11.7 ps at FF), and the setup
constraints at ideal edges rose by up to 66.1 ps (quadrant) and 69.6 ps
(L1) at SS, mostly from the derate.

A first set had a clock index of 0 to 60 ps. The release 1.0.1 top timed on
it showed the quadrants' clock pins at 118.7 ps at SS (u_quad3, fed from
the spine's end), and data edges of up to 596 ps at some quadrant inputs,
both beyond the tables. The clock index now reaches 160 ps, and each data
input carries a ``max_transition`` of 160 ps, which the top's repair keeps.

2 Release 1.0.1's top on the new views
======================================

Release 1.0.1's top (run k25) timed on the new partition views, with its
own netlist and parasitics, before any rebuild (``make measure-inputs``
sessions, every top input at 0 ps from its clock edge behind a ``BUFx2``):

======== ======================= =======================
Corner   Setup, worst            Hold, worst
======== ======================= =======================
SS       +21.4 ps                +32.3 ps
FF       +225.5 ps               +1.3 ps
======== ======================= =======================

At the top's inputs the views now agree with flat timing within 1.4 ps
(setup at ``l2req_ready`` and ``l2fill*``, SS), against 51 ps with the
views of the build. With the SDC's own budgets, the top's hold at FF was
-4.4 ps from ``scan_in[3]`` into ``u_quad0``, where the old views had shown
it met.

3 The base top rebuilt on the views (run k26)
=============================================

The top ran from its floorplan with the new views, and the repair's 100 ps
margin at ``l2req_ready`` was taken out. Synthesis was kept.

=============== ============ ============ ==========================
Figure          Run k25      Run k26      Note
=============== ============ ============ ==========================
cells           17,808       18,372       sign-off's placed cells
cell area       2,307.2 um2  2,376.7 um2
setup, SS       +21.4 ps     +41.5 ps     sign-off, function mode
hold, FF        +6.8 ps      +1.2 ps      sign-off, function mode
power           131.99 mW    132.02 mW
verdict         OPEN (ir)    OPEN (ir)    signoff 1.6d
=============== ============ ============ ==========================

The 564 more cells are hold and slew buffers at the partitions' pins, which
the new views' hold constraints and 160 ps limits called for.

``make measure-inputs`` on run k26 (development build, two sessions of
two threads) compares the views with flat timing at the same edge: at the
top's inputs, and at every partition pin inside the top (2,708 pins a
corner), each as the worst slack of a path end through it. The largest
optimism of the views, by group:

==================== ======== ======== ======== ========
Group                Setup SS Hold SS  Setup FF Hold FF
==================== ======== ======== ======== ========
top inputs           1.4 ps   0.5 ps   1.0 ps   0.2 ps
quadrant inputs      1.6 ps   2.3 ps   1.5 ps   1.7 ps
l1_cache inputs      1.7 ps   0.7 ps   1.6 ps   -0.1 ps
quadrant outputs     41.6 ps  17.8 ps  36.6 ps  8.8 ps
l1_cache outputs     17.8 ps  17.3 ps  17.3 ps  11.2 ps
==================== ======== ======== ======== ========

Every input passes the 5 ps bound; the outputs fail it, and the target
fails (Kalisz-L1 integration notes, section 9.2, gives the causes seen so
far). Three first versions of the pin comparison were wrong and were
mended before these figures: a pin's slack property leaves out the clock
reconvergence pessimism removal that a view's input, being a path end,
gets (9.8 ps at ``u_l1/l2fill_valid``); the scan inputs kept their port
budgets, which count from a register that differs between the two
sessions (13.8 ps); and the views' clock index stopped at 60 ps. The
outputs that reach the top's ports still carry a share of their budgets'
reference register (11.2 ps on ``ret_data[14]``).

4 The base top's clock (run k27)
================================

Run k26's tree put the fan-out stage's store-completion registers
(``u_fanout.quad_store_reg*`` and ``quad_store_warp*``) on an early leaf:
flat timing at SS, on the flow's extracted wires, put them at 312.7 to
313.0 ps against a mean of 351.1 ps, and u_quad3's store registers that
they feed at 376.0 ps, 63.1 ps of boundary skew against 62.5 ps. Run k27
reran the top from its clock stage with one tree buffer ahead of them
(``clock_delays.tcl``, called from ``kalisz_clock.tcl``): three buffers for
ten registers on two leaves.

The buffer was expected to add about 25 ps. The registers came out at up to
392.2 ps instead: the leaf buffer that feeds them (``clkbuf_leaf_21``) took
86.6 ps with its input wire at SS in run k27. They are now the top's latest
port registers, 42.3 ps after the mean, within the bound of 62.5 ps.
``make check-flat`` on run k27's sign-off netlist and parasitics (the
partitions of release 1.0.1) passes every item:

============================= ============ ============
Item                          SS           FF
============================= ============ ============
setup                         +28.6 ps     +235.2 ps
hold                          +20.9 ps     +3.4 ps
mean register arrival         349.8 ps     218.8 ps
worst skew, u_quad0           46.3 ps      35.0 ps
worst skew, u_quad1           45.1 ps      40.8 ps
worst skew, u_quad2           49.5 ps      42.8 ps
worst skew, u_quad3           51.6 ps      44.6 ps
worst skew, u_l1              45.7 ps      33.7 ps
worst arrival from the mean   42.3 ps      33.3 ps
============================= ============ ============

The sign-off of run k27 (signoff 1.6d, seven cores, ``--record``) is
SIGNOFF OPEN on ``ir`` alone, with the same worst node as k25 and k26
(1.91% on VDD, 2.05% on VSS at ``u_l1``): setup +39.3 ps at SS, hold +9.1 ps
at FF, 18,353 cells, 132.03 mW. runs/signoff.csv holds its figures.

5 The final top (run f8)
========================

Run f8 swapped the final quadrant's abstract into run k27's routed
database and repaired it (one incremental round, 15 nets), with no clock
ECO. Flat timing on its flow netlist and extracted wires, with the final
quadrant's and the L1's sign-off netlists and parasitics of release 1.0.1,
passes setup (+25.1 ps at SS) and hold (+4.0 ps at FF) and every item but
one: the boundary skew at SS on u_quad3, 63.1 ps against 62.5 ps. The final
quadrant clocks its score registers at up to 387.6 ps, and the top's
throttle message registers that capture them stand at 323.5 to 327.3 ps
(``u_throttle.hit_msg_warp[59]`` at 324.6 ps). The next pairs were the
decay messages (60.3 ps) and ``u_fanout.quad_probe_valid[3]`` at 318.7 ps
against u_quad3's probe register (57.2 ps). Run f8 was not signed off.

6 The final top's clock ECO (run f9)
====================================

The final top's swap stage now runs a clock ECO on the routed database
(``ECO_CLOCK_DELAYS``): one tree buffer ahead of ``u_throttle.hit_msg_warp*``,
``u_throttle.decay_msg_warp*`` and ``u_fanout.quad_probe_valid*``, on each
leaf net that feeds them, placed at their centroid with every other cell
locked; 29 buffers for 132 registers. The 53 nets that it split were routed
again incrementally, and the eco stage then repaired the top.

The eco stage's metrics give 18,415 cells and hold at FF of +9 ps. Flat
timing of run f9 on its flow netlist and extracted wires, with the final
quadrant's and the L1's sign-off netlists and parasitics of release 1.0.1
(``flat_timing.sh`` as ``make check-flat-final`` calls it), passes every
item:

============================= ============ ============
Item                          SS           FF
============================= ============ ============
setup                         +25.2 ps     +237.9 ps
hold                          +22.0 ps     +4.0 ps
mean register arrival         353.9 ps     221.6 ps
worst skew, u_quad0           43.0 ps      30.0 ps
worst skew, u_quad1           38.6 ps      36.2 ps
worst skew, u_quad2           51.6 ps      44.0 ps
worst skew, u_quad3           56.7 ps      45.1 ps
worst skew, u_l1              51.1 ps      36.9 ps
worst arrival from the mean   39.1 ps      31.6 ps
============================= ============ ============

The worst pair of u_quad3 is now its store-valid register at 387.4 ps
against the top's ``u_fanout.quad_store_valid[3]`` at 330.6 ps; the
throttle message registers that failed in f8 left the list of worst
pairs. Run f9 was not signed off: ``make check-flat-final`` on sign-off
outputs, and the sign-off, are left to the release run, which builds the
final top again on the views of section 7.

7 Clock-to-output tables
========================

``make measure-inputs`` on run k26 found the views' clock-to-output arcs
up to 41.6 ps optimistic in setup and 17.8 ps in hold at SS against flat
timing (section 3). ``view_outputs.tcl`` now times each arc again in the
views session (Kalisz-L1 implementation flow, section 3): a late and an
early arc an output, over the clock pin's transition and the load, with the
derates inside the partition. At an ideal edge without derates the late
arrival at every output equalled the model's to 0.00 ps on the quadrant
(118 arcs), the L1 (1,228) and the top (1,212). The port's transition came
out up to 46.4 ps slower than the model's on the L1 at SS
(``cpl_load_warp[5]``), the partition's own output wire, and the tables
take it. The early arc lies up to 23.9 ps below the late one on the
quadrant and 21.9 ps on the L1 at SS.

The first version wrote the two arcs as two plain timing groups. OpenSTA
kept only the first of them (a top with one such view cell showed the
late delays on both of its graph edges), so the top read the late arc for
hold as before, and the views' hold optimism at the partitions' outputs
grew to 23.0 ps at SS. The arcs now carry complementary conditions on the
clock pin, with which OpenSTA keeps both and takes the early one for hold.

On run k27's sign-off netlist and parasitics, with the partitions' views
written this way (development build; the quadrant's conditions added to
the same tables by a script, the L1's from the generator), the views'
largest optimism against flat timing, by group, was:

==================== ======== ======== ======== ========
Group                Setup SS Hold SS  Setup FF Hold FF
==================== ======== ======== ======== ========
top inputs           1.4 ps   0.7 ps   0.8 ps   0.3 ps
quadrant inputs      1.4 ps   2.5 ps   1.5 ps   1.9 ps
l1_cache inputs      1.8 ps   0.8 ps   1.6 ps   -0.1 ps
quadrant outputs     22.8 ps  1.2 ps   27.0 ps  0.6 ps
l1_cache outputs     6.8 ps   8.2 ps   9.5 ps   5.7 ps
==================== ======== ======== ======== ========

17 items stayed over 5 ps. By the load of the top's net at each partition
output (SS), the setup optimism was at most 1.0 ps below 5 fF (1,371
pins), 3.6 ps from 5 to 10 fF (87), and 8.1, 10.3, 9.0, 22.8 and 19.0 ps
in the bands of 10 to 35 fF (242 pins in all); the worst are the
quadrants' ``score_decay_warp`` outputs, whose nets run to the top's
throttle. The view gives the partition's wire to the port as pin
capacitance, where flat timing sees the top's load through that wire's
resistance: at ``u_quad2/score_decay_warp[2]`` the edge at the top's first
cell was 201.1 ps flat and 156.2 ps on the view, and the paths through it
differed by 22.8 ps. The hold items over 5 ps are the L1's
``cpl_load_reg`` outputs (8.2 ps at SS), whose own wires inside the L1 are
the longest (pin capacitance up to 15.8 fF).

8 A load limit at the outputs (runs k28 and f10)
================================================

Commit 6da6b4a gave each output of a view a ``max_capacitance`` of 10 fF,
or its pin capacitance plus 3 fF where that is more (1,216 of the L1's
outputs at 10 fF and 12 above it; every output of the quadrant at 10 fF),
and the base top was rebuilt from its floorplan on those views (run k28,
development build, eight threads), then the final top from it (run f10).

=============== ============ ============ ==========================
Figure          Run k27      Run k28      Note
=============== ============ ============ ==========================
cells           18,353       18,885       sign-off's placed cells
cell area       2,374.5 um2  2,411.1 um2
setup, SS       +39.3 ps     +50.7 ps     sign-off, function mode
hold, FF        +9.1 ps      +10.0 ps     sign-off, function mode
power           132.03 mW    132.10 mW
verdict         OPEN (ir)    FAIL         electrical; ir open
=============== ============ ============ ==========================

The sign-off's ``electrical`` check failed on the new limit: 15 partition
outputs over it at SS, 18 at TT and 22 at FF, the worst
``u_quad0/score_decay_warp[3]`` at 13.47 fF and ``u_l1/cfg_rvalid`` at
13.40 fF (FF), against 10 fF. The flow's own timing of the same database
and parasitics reports no violation of a view pin's ``max_capacitance``,
not even on ``quad_cfg_ready[2]``, whose net it gives 10.96 to 11.25 fF:
OpenSTA in the flow does not check the limit on the partitions' pins, so
the top's repair never aimed at it, and the nets under it came from
repairs for other reasons. The sign-off's figure for
``u_quad0/score_decay_warp[3]`` (13.24 fF at SS) is the flow's net
capacitance (9.24 fF) plus the pin's own capacitance in the view (about
4 fF, the quadrant's wire to the port). The limit was withdrawn at commit
76abbab; a top that holds it needs a repair step of its own at the
partitions' outputs.

Where the limit was met, it did what it was for. ``make measure-inputs`` on
run k28's sign-off outputs gave, as largest optimism of the views:

==================== ======== ======== ======== ========
Group                Setup SS Hold SS  Setup FF Hold FF
==================== ======== ======== ======== ========
top inputs           1.4 ps   0.9 ps   1.1 ps   0.3 ps
quadrant inputs      1.4 ps   2.5 ps   1.8 ps   1.5 ps
l1_cache inputs      1.7 ps   1.0 ps   1.6 ps   -0.1 ps
quadrant outputs     4.8 ps   1.2 ps   5.2 ps   0.8 ps
l1_cache outputs     7.9 ps   7.5 ps   10.7 ps  5.0 ps
==================== ======== ======== ======== ========

Six items stayed over 5 ps: the L1's ``cpl_load_valid``, ``cpl_load_warp``
(setup) and ``cpl_load_reg`` (hold, SS), whose wires inside the L1 are
the longest, and the quadrants' ``score_decay_warp`` at FF (5.2 ps).
``make check-flat`` on run k28 passed every item: setup +42.0 ps at SS,
hold +3.4 ps at FF, worst skew 48.7 ps (``u_l1``, SS), worst arrival
33.9 ps from the mean of 344.9 ps. The sign-off's IR figures were those of
runs k25 to k27 (1.91% on VDD and 2.05% on VSS at ``u_l1``, signoff 1.6d).

Run f10 swapped the final quadrant's abstract into run k28's routed
database and ran the clock ECO of section 6 (34 buffers ahead of the same
132 registers on k28's tree); one incremental round repaired it (18,952
cells in the eco stage's metrics). Its sign-off failed ``electrical`` as
k28's did and left ``ir`` open with the same figures; that run was stopped
during its DRC and mutant checks, which did not end; the 24 others that
ended passed. ``make
check-flat-final`` on f10's sign-off netlist and parasitics, with the
final quadrant's and the L1's of release 1.0.1, passed every item: setup
+35.8 ps at SS, hold +4.0 ps at FF, worst skew 50.4 ps (``u_l1``, SS),
worst arrival 40.3 ps from the mean of 349.7 ps. The final top's boundary
skew item, which release 1.0.1's f7 failed at 72.3 ps, passed at 35.2 ps
on u_quad0 and 40.5 ps on u_quad3. runs/signoff.csv was not renewed from
k28 or f10, whose views are not main's.

9 Output tables with the load behind the partition's wire
==========================================================

Two causes were found under the output items that section 7 left over 5 ps,
on run k27's sign-off outputs (slow corner unless said).

The first is in the views. ``write_timing_model`` takes the load on the
driving cell, ahead of the partition's own output wire; in the top that
load hangs behind the wire's resistance. The L1's ``cpl_load_*`` output
wires carry 1.8 to 3.1 kOhm (``cpl_load_reg[3]``: 1,753 Ohm and 9.8 fF in
the L1's SPEF), and the model's tables only shifted to the pin's
capacitance could not give it. OpenSTA does not add ``set_load`` to a
port's parasitics: on the quadrant's ``score_decay_warp[0]`` (4.5 fF of
wire) a load of 2 or 5 fF left the arrival at 285.3 ps, and 10 fF on
``score_hit_valid`` (9.4 fF of wire) gave 280.0 ps against 281.8 ps with
none, the lumped load standing in for the network. ``view_outputs.tcl``
(commit a578ed1) therefore writes each load of the model's table as a
capacitance at the port's node into a copy of the SPEF, reads it, and
takes STA's late and early arrival and transition there as the tables.
Each corner's report gives the model's largest distance from STA over the
loads at an ideal edge without derates:

================ ============================ =========================================
Level            SS, TT, FF                   Output, load
================ ============================ =========================================
quadrant         +24.0, +21.2, +23.3 ps       ``score_decay_warp[2]`` rising, 92.2 fF
quadrant_final   +22.5, +19.8, +21.3 ps       ``score_hit_valid`` rising, 92.2 fF
l1_cache         +302.6, +319.2, +329.3 ps    ``cpl_load_warp[5]`` falling, 184.3 fF
================ ============================ =========================================

Against the views of section 7 (the quadrant's from the probe of that
section, the L1's of commit 4c40ce8), the late arcs at a clock transition
of 40 ps moved as below (``compare_arcs.py`` of the development build,
new less former, every output; the early arcs moved alike):

========= ====== ================= ================= =================
Level     Corner pin + 2 fF        pin + 10 fF       pin + 20 fF
========= ====== ================= ================= =================
quadrant  SS     +0.1 to +1.0 ps   +0.4 to +3.8 ps   +0.7 to +6.7 ps
quadrant  FF     +0.1 to +0.9 ps   +0.4 to +3.3 ps   +0.8 to +6.0 ps
l1_cache  SS     +0.1 to +6.9 ps   +0.4 to +17.6 ps  +0.6 to +35.5 ps
l1_cache  FF     +0.1 to +7.6 ps   +0.4 to +19.4 ps  +0.7 to +38.9 ps
========= ====== ================= ================= =================

The second is in flat timing. Reading the L1's SPEF with
``read_spef -path u_l1``, OpenSTA gave the flat net of
``u_l1/cpl_load_reg[3]`` 7.39 fF of wire, where the L1's SPEF holds
9.82 fF and the top's 0.19 fF: the 2.63 fF missing are exactly the
net's coupling lines with a node named by an L1 port (6.11 fF to ground
and 1.09 fF of other coupling were read). With those couplings written
as ground capacitances of the net's own node (``ground_couplings.py``,
now run by ``flat_timing.sh`` on every partition SPEF), the flat net
carried 10.02 fF and the hold slack of the path through the pin rose
from 95.2 to 103.5 ps, against 105.4 ps on the new views. Flat timing had
been the optimistic side there.

On run k27 with the new views, ``make measure-inputs`` then gave the
largest optimism and pessimism of the views by group (development build,
the flat session with grounded couplings):

==================== ============ ============ ============ ============
Group                Setup SS     Hold SS      Setup FF     Hold FF
==================== ============ ============ ============ ============
top inputs           1.4, 0.0 ps  0.7, 0.9 ps  0.8, 0.0 ps  0.3, 1.2 ps
quadrant inputs      1.4, 0.6 ps  2.5, 0.3 ps  1.5, 1.1 ps  1.9, 0.5 ps
l1_cache inputs      1.8, 0.0 ps  0.8, 1.1 ps  1.6, 0.0 ps  -0.1, 1.1 ps
quadrant outputs     6.6, 4.2 ps  3.5, 2.4 ps  13.4, 0.8 ps 1.4, 6.9 ps
l1_cache outputs     -1.1, 6.0 ps 4.9, 0.0 ps  4.3, 5.2 ps  4.0, 1.4 ps
==================== ============ ============ ============ ============

Five items stayed over 5 ps, all quadrant outputs in setup whose top nets
are long: ``score_decay_warp`` (6.6 ps at SS, 13.4 ps at FF),
``score_hit_valid`` (8.9 ps), ``score_decay_value`` (6.5 ps) and
``score_hit_value`` (6.1 ps) at FF. At ``u_quad2/score_decay_warp[2]`` (FF)
the arrival at the pin's first load was 357.8 ps flat and 353.7 ps on the
view, and its edge 165.2 ps flat against 130.9 ps: the view's transition at
the pin and the top's 21 fF of wire are degraded one after the other,
where flat timing degrades the driving cell's edge once over both wires.
No table over a lumped load gives that, so the top now buffers every
partition output with more than 5 fF of top wire just outside the
partition (``partition_outputs.tcl``, commit a578ed1; 321 outputs on run
k28's global placement), and the view drives a short stub.

10 The tops rebuilt on the new views (runs k29 and f11)
=======================================================

The base top was rebuilt from its floorplan on the views of commit a578ed1
with the partition output buffers (run k29, development build at commit
299de1d, eight threads; the partitions' layouts of release 1.0.1, their
views written anew), and the final top derived from it (run f11). The
placement step buffered 327 of the 1,764 partition outputs; all 327
buffers remain in the routed netlist.

=============== ============ ============ ==============================
Figure          Run k27      Run k29      Note
=============== ============ ============ ==============================
cells           18,353       18,628       sign-off's placed cells
cell area       2,374.5 um2  2,388.8 um2
setup, SS       +39.3 ps     +26.9 ps     sign-off, function mode
hold, FF        +9.1 ps      +10.0 ps     sign-off, function mode
power           132.03 mW    132.08 mW
IR, VDD / VSS   1.91 / 2.05% 1.91 / 2.05% at ``u_l1``, signoff 1.6d
verdict         OPEN (ir)    OPEN (ir)    28 checks passed
=============== ============ ============ ==============================

The top's worst setup path at SS is the port budget from ``l2req_ready``
to the L1's input (+26.9 ps). The flow took 65 minutes from floorplan to
GDS, the sign-off 55 minutes (``signoff run signoff/kalisz.toml -j 4
--record``, which wrote k29's figures into runs/signoff.csv).

``make check-flat`` on k29's sign-off outputs, with the partitions' of
release 1.0.1 and grounded coupling capacitances, passed every item: setup
+23.1 ps at SS, hold +3.4 ps at FF, worst skew 54.5 ps (``u_quad3``, SS),
worst arrival 41.3 ps from the mean of 347.9 ps (SS).

``make measure-inputs`` on k29 gave, as largest optimism and pessimism of
the views by group:

==================== ============ ============ ============ ============
Group                Setup SS     Hold SS      Setup FF     Hold FF
==================== ============ ============ ============ ============
top ``disp*``        0.8, 0.0 ps  1.0, 0.0 ps  0.7, 0.0 ps  0.3, 0.1 ps
top ``l2req_ready``  1.2, 0.0 ps  -1.0, 1.0 ps 1.2, 0.0 ps  -0.9, 0.9 ps
top ``l2fill*``      1.4, 0.0 ps  -0.8, 0.9 ps 0.6, 0.0 ps  -1.0, 1.2 ps
top ``apb_*``        0.0, 0.0 ps  0.0, 0.0 ps  0.0, 0.0 ps  0.0, 0.0 ps
quadrant inputs      1.4, 1.4 ps  3.0, 0.3 ps  1.5, 0.7 ps  1.6, 0.6 ps
l1_cache inputs      1.7, 0.0 ps  0.8, 1.1 ps  1.6, 0.0 ps  -0.1, 1.0 ps
quadrant outputs     0.6, 2.5 ps  2.4, 0.0 ps  0.6, 0.5 ps  1.0, 0.0 ps
l1_cache outputs     -1.0, 6.1 ps 6.1, 0.0 ps  3.2, 5.2 ps  4.7, 0.9 ps
==================== ============ ============ ============ ============

The quadrants' outputs, 13.4 ps optimistic on k27, are within 2.4 ps.
One item of 340 fails: hold at the L1's ``cpl_load_warp`` outputs at SS,
6.1 ps optimistic at ``cpl_load_warp[5]``, whose pin capacitance is
15.77 fF (3.1 kOhm of wire inside the L1) and whose top net, 0.6 fF of
wire to three gates, was not buffered. Flat timing put the first gate's
input at 438.0 ps with a 93.1 ps edge, the view at 442.7 ps with 103.8 ps.
The view's table at that load interpolates between the model's load of
11.52 fF, below the pin's capacitance, where the table can only follow the
model's slope, and 23.04 fF, where it follows STA's; the two slopes differ
most where the wire is resistive, and the line between them lies above
STA's own figure just over the pin's capacitance. The generator now puts
the pin's capacitance itself into each arc's loads (section 11).

Run f11 swapped the final quadrant's abstract into k29's routed database and
ran the clock ECO of section 6: 26 buffers ahead of the same 132 registers
on k29's tree, one incremental round of repair (18,683 cells). Its
sign-off (``signoff run signoff/kalisz_final.toml -j 4 --record``) is
SIGNOFF OPEN on ``ir`` alone, 29 checks passed: setup +25.3 ps at SS, hold
+10.2 ps at FF, 2,397.0 um2 of cells, 132.91 mW, the same IR figures as
the base top. ``make check-flat-final`` on f11's sign-off outputs, with the
final quadrant's and the L1's of release 1.0.1, passed every item:

============================== ============ ============
Item                           SS           FF
============================== ============ ============
setup                          +18.7 ps     +229.9 ps
hold                           +22.0 ps     +4.0 ps
skew ``u_quad0``               50.6 ps      30.4 ps
skew ``u_quad1``               39.6 ps      37.8 ps
skew ``u_quad2``               37.6 ps      35.5 ps
skew ``u_quad3``               51.8 ps      41.9 ps
skew ``u_l1``                  51.9 ps      37.7 ps
worst arrival from the mean    41.1 ps      31.4 ps
mean register arrival          351.3 ps     219.4 ps
============================== ============ ============

Release 1.0.1's final top (f7) failed the skew item on ``u_quad0`` at
72.3 ps (SS); without the ECO, f8 failed it on ``u_quad3`` at 63.1 ps.
``make measure-inputs-final`` on f11 was stopped during its flat session,
once the views generator had changed (section 11), and gave no figures.

11 The pin's capacitance in each arc's loads
============================================

``view_outputs.tcl`` now gives each output's tables their own loads: the
model's, with the last load at or below the pin's capacitance moved onto
it, so that each table has STA's figure at the pin's capacitance itself
and interpolates between it and STA's figures above. The views of the
development build were written again with it (probe, the same clean
databases; the late arc at an ideal edge now equals the model's at the
pin's capacitance to 0.0 ps at every output), and ``make measure-inputs``'
views session was run again on run k29's sign-off netlist and parasitics
against k29's flat session of section 10:

==================== ============ ============ ============ ============
Group                Setup SS     Hold SS      Setup FF     Hold FF
==================== ============ ============ ============ ============
quadrant outputs     0.5, 2.5 ps  2.4, 0.0 ps  0.6, 0.5 ps  1.0, 0.0 ps
l1_cache outputs     -1.0, 4.3 ps 2.3, 0.0 ps  3.2, 1.6 ps  1.2, 0.9 ps
==================== ============ ============ ============ ============

Every item passed (``compare_inputs: 0 items over the bound``); the input
groups were as in section 10. These views were not yet those of a top
built with them: k29 was repaired on the views of section 10.

12 The tops rebuilt on main's views (runs k30 and f12)
======================================================

Both tops were built again in the development build at commit 1d18fc0,
on views written by that commit's generator (section 11) from the
partitions' layouts of release 1.0.1: ``make views-quadrant``,
``views-quadrant_final`` and ``views-l1_cache`` rewrote the views alone,
then ``make gds-kalisz`` (run k30, 18,610 cells after the ECO stage) and
``make gds-kalisz_final`` (run f12, 18,670 cells).

``signoff run signoff/kalisz.toml -j 7 --record`` on k30 gave SIGNOFF FAIL
with one failed item besides the open ``ir``: ``electrical``,
``port_buffers: 1 ports meet logic with no buffer or pad between:
scan_in[23]``. The top's own scan chains start at scan inputs that have
no loads when the placement stage inserts the port buffers; the scan
stitch links them afterwards, so a chain's first flop meets its port
directly unless the hold repair puts a buffer on that net, as it had on
runs k27 and k29 (``hold6352`` on ``scan_in[23]`` in k27). Every other
figure of k30 stayed within the record's 2% of k29: setup +36.9 ps at SS,
hold +1.8 ps at FF, 2,386.5 um2 of cells, 132.07 mW, 308,337 um of wire.
Commit d6387ba buffers every top input whose loads include a cell other
than a buffer, at its pin, from the top's repair hook
(``port_inputs.tcl``); on k30's floorplan, its placement stage buffered
four such inputs. The partitions' scan inputs pass the same item only
because their hold repair buffers them (README, weaknesses).

``make check-flat`` on k30's sign-off outputs, with the partitions' of
release 1.0.1, passed every item: setup +29.6 ps at SS, hold +3.4 ps at
FF, worst skew 61.4 ps (``u_quad0``, SS, against 62.5 ps), worst arrival
39.2 ps from the mean of 356.9 ps (SS). ``make measure-inputs`` on k30
passed every item (``compare_inputs: 0 items over the bound``), with these
largest optimism and pessimism of the views by group:

==================== ============ ============ ============ ============
Group                Setup SS     Hold SS      Setup FF     Hold FF
==================== ============ ============ ============ ============
top ``disp*``        1.1, 0.0 ps  0.7, 0.0 ps  0.7, 0.0 ps  0.3, 0.1 ps
top ``l2req_ready``  1.2, 0.0 ps  -1.0, 1.0 ps 1.1, 0.0 ps  -0.8, 0.8 ps
top ``l2fill*``      1.4, 0.0 ps  -0.7, 0.8 ps 0.6, 0.0 ps  -0.9, 1.1 ps
top ``apb_*``        0.0, 0.0 ps  0.0, 0.0 ps  0.0, 0.0 ps  0.0, 0.0 ps
quadrant inputs      1.4, 1.3 ps  2.9, 0.3 ps  1.5, 0.6 ps  1.5, 0.5 ps
l1_cache inputs      1.7, 0.0 ps  1.4, 1.1 ps  1.6, 0.0 ps  0.0, 1.0 ps
quadrant outputs     0.5, 1.3 ps  1.7, 0.0 ps  0.4, 0.4 ps  1.2, 0.0 ps
l1_cache outputs     -1.1, 4.0 ps 2.3, 0.0 ps  4.0, 1.6 ps  1.3, 1.4 ps
==================== ============ ============ ============ ============

The L1's ``cpl_load_warp`` hold at SS, 6.1 ps on k29, is 2.3 ps. The
final top's sign-off on f12 was stopped before its end and gave no
figures; release 1.0.2 builds and signs off both tops at commit d6387ba
(runs/release_1_0_2.rst).
