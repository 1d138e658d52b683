# Kalisz-L1

Kalisz-L1 is the locality-throttled load scheduler and L1 data cache of one
GPU compute unit, built in the ASAP7 kit for 800 MHz. Four scheduler
quadrants of 16 warps issue loads and stores through a slot arbiter into a
32 KB, 4-way L1 partition that returns one 1024-bit line per cycle (102.4
GB/s). Each L1 miss probes the missing warp's victim tags, a hit raises the
warp's locality score, and a throttle at the top bars warps with low scores
from issuing loads. The block is built in three levels: the top `kalisz`,
the `quadrant` partition placed four times, and the `l1_cache` partition,
with 19 SRAM macros in all.

The latest release is 1.0.2 (commit a778f65, runs/release_1_0_2.rst). The
RTL at the head of the repository is not that of release 1.0.2. It mends
five faults seen at the block's ports (runs/port_faults.rst): hits held
behind a request that waits for a miss resource, a slot taken twice for one
operation, a throttled warp two cycles late in the final revision, and two
faults of the register bridge around its resets. It also mends two later
cases with the same causes (runs/partition_utilization.rst): a hit held by
a waiting store to another line that shared its address bits 11:0, and, in
the final revision, a slot asked for a load still at the dispatch port that
the scoreboard then barred.

Both revisions are laid out on the mended RTL. The base revision's runs
l31 (L1), q26 (quadrant) and k35 (top) were built with the flow of commit
0ecd6f4 from an empty `build/` (runs/mended_layout.rst), and again with the
flow of commit bde6d7f as l32, q28 and k36, with the same cells and
sign-off figures. The final revision's runs f34 (quadrant) and f35 (top, on
the views of f34 and l32) were built with the flow of commit a6210aa on
those base levels (runs/lockstep_and_clock_leaves.rst). The ECO script
changed after commit bde6d7f only in the clock leaf split and in the
reroute of each round, which the base levels do not use; since the script
is among their ECO stages' inputs, `make` at the head runs those stages
again. The table below gives the figures of these runs; release 1.0.2's
are in its record.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict, base | SIGNOFF PASS at every level | quadrant SIGNOFF PASS, l1_cache SIGNOFF PASS; kalisz SIGNOFF OPEN (every check passed but `ir`, listed in `signoff/pending`) | q26 and q28, l31 and l32, k35 |
| Sign-off verdict, final | SIGNOFF PASS at every level | quadrant_final SIGNOFF PASS (clock slew at TT 52.3 ps, against 60 ps); kalisz_final not yet judged: its whole run with `--record` had not ended when these figures were written, and 20 checks had passed (lock, design, placement, grid, size, structure, crossings, parasitics, electrical, slack, corners, frozen, lvs, equiv, clocks, constrained, exceptions, sdc, bench and macros) | f34, f35 |
| Outline | quadrant at most 6,090, l1_cache 28,870, kalisz 70,041 um2 | 6,089.5, 28,865.4, 70,040.3 um2, the same in both revisions | q26, l31, k35 |
| Core clock, setup at SS with 5% OCV and 35 ps uncertainty, extracted wires | 1.25 ns | met at every level: quadrant +11.6 ps, l1_cache +8.9 ps, kalisz +21.5 ps, quadrant_final +14.7 ps, kalisz_final +23.0 ps; flat over the hierarchy +21.5 ps (base), +23.0 ps (final) | q26, l31, k35, f34, f35, `make check-flat`, `make check-flat-final` |
| Hold at FF, 10 ps uncertainty | 0 ns | +4.0 ps, +3.1 ps, +9.2 ps, +5.1 ps, +9.7 ps; flat +2.1 ps at FF (base), +5.1 ps at FF (final), but -0.4 ps at SS on the base top (below) | q26, l31, k35, f34, f35 |
| Issue select in one cycle, 10% of the period as slack | 125 ps | base 290.3 ps, final 250.6 ps at SS (`make check-select`) | q28, f34 |
| Line rate | 102.0 GB/s (locked goal) | 102.4 GB/s | bench run workload (k35's sign-off) |
| Load issue to line data, no bank contention | at most 8 cycles | 6 cycles over 1,000 loads | bench run workload |
| Victim-tag hit to throttle mask | at most 8 cycles | 6 cycles | bench run throttle |
| Utilization | quadrant 52% (base), 56% (final), l1_cache 56%, each within 0.5 points | 51.86%, 56.26% after routing (`make check-targets`); final quadrant 56.66% after its ECO, a miss by 0.16 points (56.42% at the route stage, which `make check-targets-final` measures) | q26, l31, f34 |
| Channels between partitions | at most 12 um | 11.994 um between quadrants, 11.976 um spine | k35 |
| SLVT share | at most 32% a level | quadrant 12.77% (final 6.5%), l1_cache 4.28%, kalisz 10.47% (final 10.6%) | q26, f34, l31, k35, f35 |
| Static IR drop | 2% a rail, 1% a level | quadrant 0.605%, l1_cache 0.601%; through the partitions' pins 1.461% VDD, 1.339% VSS (own check, base); the sign-off's figure at `u_l1` 1.933% VDD, 2.068% VSS (open, 'tool:') | q26, l31, k35 |
| Boundary clock skew | 5% of the period (62.5 ps) | sign-off `clocks` passes at every level laid out; flat at most 53.5 ps (base) and 53.7 ps (final) | k35, f35, `make check-flat`, `make check-flat-final` |
| Views against flat timing | at most 5 ps optimistic (own check) | no item over the bound; worst 3.4 ps optimistic (base), 3.3 ps (final) | k35, f35, `make measure-inputs`, `make measure-inputs-final` |
| DRC, LVS, routing, gate simulation, equivalence | clean | clean at every level signed off above; the final top's `routing`, `drc` and `gatesim` had not reported (below) | q26, l31, k35, f34, f35 |
| Scan | chains flushed, at most 1,000 flops a chain | every chain of every level of both revisions flushes on the final netlists; the longest holds 800 flops (final quadrant) | scan shift of each level (f34 and f35 on this build) |
| Cells (planned in the specification) | quadrant 20,000, l1_cache 27,000, top 18,000 | 19,215, 28,189, 18,551; final quadrant 21,889, final top 18,610 | q26, l31, k35, f34, f35 |

![Routed base top, run k35](runs/img/kalisz_k35_routed.png)

## Status

RTL freeze is declared at commit fa1a60a (see the design specification,
section 12). From there on an RTL change needs a reason from a report, a
review or a failing test, named in its commit, and CI also runs coverage.
The final revision's RTL and bench changes are patches in `eco/`, applied
to a copy by `make final-src`.

On the head's RTL: `quadrant` (runs q26 and q28) and `l1_cache` (runs l31
and l32) are signed off (SIGNOFF PASS); `kalisz` (run k35) is SIGNOFF OPEN
on the static IR analysis alone (below), and its `ir` group, run alone
again on k36, gives the same figures. The final revision is laid out on
the mended RTL: the final quadrant (run f34) is signed off (SIGNOFF PASS, with `--record`); the final top
(run f35), built on the views of f34 and l32, had its whole sign-off run with `--record` under way when these records were written, with 20 checks passed and none failed. The final
quadrant's ECO splits its slow clock leaves in one full round and repairs
hold and setup in later rounds that route only the repair's nets; the
sign-off's clock slew at TT is at most 52.3 ps there, against 60 ps.
Its utilization after the ECO, 56.66%, misses the target of 56% within 0.5
points by 0.16 points (runs/lockstep_and_clock_leaves.rst). The last
finished layout of the final revision is that of runs f34 and f35 (flow
of commit a6210aa); the base revision's is that of runs l31, q26 and k35
(flow of commit 0ecd6f4), built again as l32, q28 and k36 (flow of commit
bde6d7f).

Closed:

- Mends of the five faults at the block's ports in the RTL of both
  revisions, each with a bench test or an own check (`make check-resets`)
  that fails on release 1.0.2 and passes on the mend
  (runs/port_faults.rst), and of the two later cases, a hit held by a
  store to another line and a slot asked for a load at the dispatch port,
  each with a bench test that fails on commit 2d9f1d2
  (runs/partition_utilization.rst).
- Layout of both revisions on the mended RTL (runs/mended_layout.rst,
  runs/lockstep_and_clock_leaves.rst): the L1 (56.26% at the route stage,
  56.46% after its ECO) and the base quadrant (51.86%) within their
  utilization targets, the final quadrant over its target (56.66% after
  its ECO, below), both tops routed with no violation and their ECOs
  ending with WNS 0 in the flow's timing. The final quadrant's ECO splits
  each clock leaf over 45 ps at the slow corner once, in a full round,
  aims 10 ps past zero of setup, and repairs what is left in rounds that
  route only the repair's nets (run f34).
- Own checks on the mended layout: the scan shift of every level of both
  revisions (f34 and f35 on this build), `make check-select` (q28, f34),
  `make measure-inputs` and the four-state simulation (`make
  fourstate-all`, base revision's netlists) pass, and so does `make
  check-flat-final` on the outputs of the final top's sign-off run (f35);
  `make measure-inputs-final` passes on them too (340 items, worst 3.3 ps
  optimistic); `make check-flat` fails one item (below), `make check-targets`
  fails only the IR items on the sign-off's figures (`targets` in
  `signoff/pending`), and `make check-targets-final` waits for the final top's sign-off report.
- Specification, interface, integration notes, review table with each
  row's test and result (both reviews, R1 to R27), floorplan, flow, scan and
  own-check documents (`doc/`); a release note (`doc/release.rst`).
- Two Murphi models of the L1 protocol (`make model`).
- RTL of every level at full size (WARPS = 16), frozen; the final
  revision's graded throttle specified (specification, section 10;
  interface, sections 3.5 and 4.2), reviewed, and implemented as
  `eco/final_rtl.patch` (+9.5% cells on the quadrant).
- Self-checking testbench, twelve runs. Coverage of lines and branches
  kalisz 99.6/98.7%, quadrant 98.6/97.4%, l1_cache 100/100%. Mutants
  caught kalisz 28/30 and 20/20, quadrant 30/30 and 16/20, l1_cache 28/30
  and 20/20; each base survivor is shown equivalent or unreachable at the
  block's ports in runs/mutants.rst. The final revision's bench
  (`eco/final_bench.patch`) runs every base test, the graded-throttle
  cases of review rows R18 to R27, the base RTL in lockstep with the final
  block until the table is first programmed, and a pass in which every
  warp of every quadrant is throttled alone with its own table entry.
  The final top's mutants 102 and 104 are now caught (control draw 19 of
  20). Mutant 94 is shown to change no port, with the counts of
  `scripts/install_monitor.sh` (runs/mutants.rst, section 6).
- Both revisions from one `make signoff` of a clean checkout (release
  1.0.2: 6 hours 13 minutes), every level in its outline goal, the partitions of
  both revisions SIGNOFF PASS, also under `--release`, and the tops
  SIGNOFF OPEN on `ir` alone.
- Own checks on both revisions (release 1.0.2): `make check-flat` and
  `make check-flat-final` (every item: setup, hold, and the boundary skew
  and arrival of every partition), `make measure-inputs` and `make
  measure-inputs-final` (every item), `make check-select`, the scan shift
  of every level, and `make check-targets` and `make check-targets-final`
  (all but the IR items on the sign-off's figures).
- Hand-off views of every level of both revisions (`make handoff`).
- Timing views: one generator (`views.tcl`) writes the views that the tops
  are built, repaired and signed off with and that the chip receives,
  without the SDC's input drivers, one corner a session. Each setup and
  hold constraint is timed again by STA, checked against
  `write_timing_model`'s own figure at ideal edges (equal to 0.00 ps on
  every partition), and written as a table over the clock pin's and the
  input's transition with the SDC's derates; each data input carries a
  `max_transition` of 160 ps. Each clock-to-output arc is checked the same
  way (equal to the model's to 0.00 ps at every output of every level) and
  written as a late and an early table over the clock pin's transition and
  the load, each load timed by STA with a capacitance at the port's node
  in a copy of the SPEF, behind the partition's own output wire
  (`view_outputs.tcl`; the model was up to 329 ps short at the L1's
  largest load). `make test-views` shows both checks refusing a model
  figure moved by 5 ps. The top buffers its partitions' outputs that have
  more than 5 fF of top wire (`partition_outputs.tcl`). Flat timing grounds
  the partitions' coupling capacitances, which OpenSTA otherwise drops at
  port-named nodes under `read_spef -path` (`ground_couplings.py`, with a
  bad case in `make test-flat`). In release 1.0.2, `make measure-inputs`
  and `make measure-inputs-final` find every item within 5 ps (every one of 340 items at SS and FF within 2.7 ps optimistic and 4.1 ps pessimistic, on both revisions),
  against up to 51 ps with release 1.0.1's views. The repair's 100 ps
  margin at `l2req_ready` is gone.
- Every top input whose loads include a cell other than a buffer gets a
  buffer at its pin (`port_inputs.tcl`): the top's own scan inputs, which
  the scan stitch links after the port buffers, had met their chains'
  first flops directly (run k30 failed the sign-off's `port_buffers` item
  at `scan_in[23]`). The top's ECO runs up to three rounds, since two had
  left two slew misses on run k31 (runs/release_1_0_2.rst, section 1); in
  release 1.0.2 the sign-off's `electrical` check passes at both tops.
- The final top's clock ECO on the routed database (run f17 of release 1.0.2: 30 tree buffers ahead of 132 throttle-message and probe registers) passes every
  item of `make check-flat-final`; release 1.0.1's final top failed the
  boundary skew on u_quad0 (72.3 ps; 45.9 ps in release 1.0.2).
- The top's early store-completion registers get one tree buffer in the
  top's clock stage (run k27): flat timing of run k26 had put them 38 ps
  before the mean and 63.1 ps from u_quad3's store registers.

Open on the mended layout (runs/mended_layout.rst):

- The final quadrant's utilization after its ECO (run f34): 56.66% of the
  core (cells 3,057.5, taps 28.6 and macros 175.6 um2 over 5,756.9 um2),
  against 56% within 0.5 points. The route stage was at 56.42%; the ECO's
  59 clock leaf splits and 114 hold buffers took the rest. `make
  check-targets-final` reads the route stage, where the item passes; with
  `TARGETS_STAGE=clean` it fails at 56.66% (listed under `targets` in
  `signoff/pending`).
- The final top's sign-off (run f35): the whole run with `--record`
  started at 18:41 and had not ended when these records were written. Its
  lock, design, placement, grid, size, structure, crossings, parasitics,
  electrical, slack, corners, frozen, lvs, equiv, clocks, constrained,
  exceptions, sdc, bench and macros checks had passed; `rtl`, `routing`,
  `gatesim` (with the gate simulation of the final netlist), `mutants`,
  `coverage`, `drc`, `power`, `ir`, `levels` and `record` had not
  reported. `make check-targets-final` needs its report.
- Flat timing of the base top (`make check-flat`) misses hold at SS by
  0.4 ps from `scan_in[23]` to the scan input of
  `u_fanout.quad_ins_line[5]`, a register clocked 37 ps after the mean
  arrival, with the input timed from the mean edge in function mode. The
  sign-off, which times the top on the partitions' views, holds +12.6 ps
  at SS in that mode. The final top passes (+22.9 ps at SS on run f35); why it
  gains there was not looked into.
- The tests for the slot request's mutant survivors below: written once
  but never through CI, and not in this repository.

Open, each listed in `signoff/pending`:

- Static IR drop at both tops (`kalisz:ir` and `kalisz_final:ir`, reason
  'tool:'). The sign-off's analysis feeds each partition's whole current in
  at the middle of its supply pins, so its 1.933% on VDD and 2.068% on VSS
  at `u_l1` on run k35 (1.91% and 2.05% on every top from k23 to k33 and
  f17 of release 1.0.2) are the drop of the vias next to that point. The own items
  `ir_top_cells` and `ir_crossings` stand in, each on its own revision's
  sign-off outputs: `ir_crossings` spreads each partition's current over
  its pins by its own via currents, through the V6 arrays that the top
  draws, and reads 1.461% on VDD and 1.339% on VSS against 2% on run k35
  (1.461% and 1.390% on both revisions of release 1.0.2).
  The targets' items `ir/RAIL` on the sign-off's figures fail (`targets`).

Weaknesses found and not yet mended:

- A request that waits for a miss resource is tried again only in a cycle
  without a new request. It keeps its credit, and every later request
  returns its credit one edge later than when nothing waits, so grants
  fall below one per cycle and such cycles come. The protocol models check
  the rule at reduced sizes only.
- In an L1 mutant draw on the mended RTL before the whole-line compare,
  three mutants survived (28 of 30 caught): the reset value of `cpl_load_reg` in `l1_return.sv` (seen
  at the L1's port in the first cycle after reset, but not at the top's
  ports, which the bench drives), `entry_reg` of the input queue without
  reset (no port difference found; the proof stopped undecided at 8
  frames) and `l2q_free > requests_past` stuck at 0 (credits return one
  cycle later; no port difference found, not tested further).
- The mutant draws of CI on commit 0d98ae4 catch quadrant 27 of 30 and 16
  of 20 (release 1.0.2: 30 of 30 and 16 of 20), kalisz 28 of 30 and 18 of
  20, l1_cache 28 of 30 and 19 of 20, quadrant_final 26 of 30 and 16 of
  20, and kalisz_final 29 of 30 and 17 of 20. New survivors, not yet analyzed, sit mostly in the slot
  request: the lost-slot term (`slot_extra`) stuck at 0, a warp's move
  term, the due terms `due_issued`, `due_stay` and `due_head` of single
  warps, and, at the top,
  `slot_unused` stuck at 0, whose credit the bench never misses. The
  bench therefore checks the slot request's effect on issue timing only
  where the lone-warp model of the final bench predicts it. Two more
  survivors are an inverted warp match in `quad_scoreboard.sv`'s
  `store_match` and an inverted `tail_store[13]` in `quad_warp_buffer.sv`.
- With the exact slot count, a warp alone in its quadrant issues at most
  one operation every two cycles, because its buffer holds two operations
  and a slot is asked for three edges ahead: its loads in bursts of four
  come at 0.5 a cycle against 0.6 in release 1.0.2 (bench figure
  `graded_rate_n1` of the final revision). With an entry of 2, the slot
  request counts the load behind a head only once it is in the buffer, so
  a lone warp's loads in bursts of four come 2, 3 and 2 cycles apart
  (`graded_rate_n2` 0.4286, 0.5 while a load at the dispatch port was
  counted without the scoreboard's terms).
- In the final revision, the slot request counts at most one throttled
  load whose token is due, and a load that moves up behind a throttled load
  counts by the entry that loaded the count before. Two such loads due at
  once, or the first load after an entry changes to 1, 2 or 3, can issue
  one edge late (interface document, section 3.5).

- The partitions' scan inputs pass the sign-off's `port_buffers` item only
  because their hold repair puts a buffer on each (`hold1791` to
  `hold1797` on the quadrant's, `hold8280` to `hold8335` on the L1's, runs
  q21 and l25): like the top's before commit d6387ba, they have no
  loads when the port buffers go in, and the partitions' flow does not
  buffer them afterwards.
- Flat timing's boundary skew passes with 9 ps of margin: 53.5 ps at
  `u_l1` at SS on run k35 (`u_return.ret_valid` at 330.3 ps against the
  top's `u_fanout.quad_load_valid[0]` at 383.8 ps) and 53.7 ps on run f30,
  against 62.5 ps; release 1.0.2's top was at 60.2 ps on `u_quad3`.
- Each quadrant of both revisions holds three cells that drive kept
  candidate nets which nothing reads (`u_arbiter.want_plain[0]`,
  `want_added[0]` and `want_added[1]` in the base quadrant): the count's
  logic was rebuilt around them. Flat timing names their outputs and does
  not count them as unannotated.
- The L1's ECO does not repeat exactly: run again under the same script
  on a copy of l31's routed database, it gave the same netlist and figures
  but 163 lines of the DEF's wires differ. The base quadrant's full-reroute
  ECO repeated exactly.
- The ECO stage ends with whatever slew misses its last round leaves on
  its own new wires, reports their count (`slew_violations` in the stage's
  metrics) and does not fail; only the sign-off's electrical check fails
  them, as it did on run k31 with two rounds.
- The views' late and early arcs are told apart by `when : "clk"` and
  `when : "!clk"`, since OpenSTA keeps only the first of two like timing
  groups. A timing analyser that reads an edge arc's `when` as the clock's
  state would see only one of them (integration notes, section 9.1).
- `make measure-inputs` compares the partitions' pins and the top's
  inputs, not the top's own outputs against flat timing.
- A view's output table holds for a load at its pin. Behind a long wire of
  the chip's own, its edge at the far loads is faster than flat timing
  gives (13.4 ps of setup on k27 behind 21 fF of top wire); the top
  buffers its partitions' outputs for that, and the integration notes ask
  the chip to buffer the block's outputs close to their pins.
- In run k27 the tree buffer ahead of the store-completion registers made
  them 79 ps later instead of about 25 ps (their leaf buffer took 86.6 ps
  with its input wire); they are now the top's latest port registers, 42.3
  ps after the mean, within the 62.5 ps bound.
- Mutant 94 of the final top (the L1's install-read condition) and mutant
  91 of the final quadrant change no port of the block; the sign-off still
  counts both as survivors.
- The bench reaches the partitions only through the top, so the five base
  survivors that are not visible at the block's ports stay alive
  (runs/mutants.rst, section 2).

## Building and testing

The tools below must be installed: `signoff` (the project's sign-off
command; only its SIGNOFF PASS counts as signed off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout and, for the protocol
models only, Debian's `rumur`.

| Command | What it does |
|---|---|
| `make test` | The test command of CI: lock, design, bench, mutants and coverage at every level of both revisions (the final one on the patched copy of `make final-src`), early constraint checks at every level, l1_cache through placement with its floorplan check, the four-state simulation, the scan shift simulation of the placed L1, and the failing cases of the floorplan check, the four-state simulation, the scan shift simulation, the own target, flat timing and view comparison checks and the views stage's own checks (`make test-views`) |
| `make views-LEVEL` | A partition (`quadrant`, `l1_cache`) from synthesis to its views: LEF, GDS, netlist, SPEF and Liberty at three corners with setup and hold tables and late and early clock-to-output tables |
| `make gds-kalisz` | The top from synthesis to GDS, on the partitions' views |
| `make views-quadrant_final`, `make gds-kalisz_final` | The final revision: the patched quadrant on the base floorplan, and the base top repaired under it |
| `make handoff` | The hand-off views: GDS, LEF, Liberty at three corners (the views that the tops are built with), netlist, SPEF and SDC by mode of every level of both revisions, in `build/handoff/base` and `build/handoff/final` |
| `make signoff` | Every level of both revisions from a clean checkout to GDS, the signoff command on each, the scan shift simulations, the target checks, flat timing of both revisions, the view measurements, the select check and the partitions' `--release` runs, scheduled on the machine's cores (`SIGNOFF_CORES`); steps, times and verdicts in `build/signoff_all/steps.csv` (outside CI, 6 hours 13 minutes on 15 cores for release 1.0.2) |
| `make measure-inputs`, `make measure-inputs-final` | The views against flat timing: slack at the top's inputs by input transition and at every partition pin inside the top, flat and on the partitions' views; fails where a view is more than 5 ps optimistic; after the sign-off runs of the revision |
| `make model` | The two Murphi models of the L1 protocol (outside CI) |

The partitions run on `THREADS` threads (default 4) and the top on eight;
placement and repair depend on the thread count. `build/` holds every
result and is never committed. The pictures in `runs/img/` are written by
the place and eco stages.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Testbench, reference model, macro simulation models, four-state bench |
| `model/` | Murphi models of the L1 protocol |
| `constraints/` | SDC of every level, by mode |
| `flow/` | Synthesis settings and the OpenROAD stages of every level |
| `designs/`, `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, integration notes, review table, protocol model, floorplan, flow, scan, own checks |
| `runs/` | Table of runs, run records and layout pictures |
| `scripts/`, `tests/cases/` | Own checks and the inputs on which they must fail |
