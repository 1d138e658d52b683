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

This is release 1.0.1. Its figures come from one `make signoff` of both
revisions from a clean checkout of commit 8cc486a with an empty `build/`,
which took 3 hours 34 minutes (runs q19, l23, f6, k25 and f7,
runs/release_1_0_1.rst). The layouts are those of release 1.0. Later
commits add the final bench's every-warp pass, the hand-off timing views
and their measurements, and documents; their own runs are given in the
same record, section 4.

![Routed top, run k24, whose layout run k25 repeats](runs/img/kalisz_routed.png)

## Targets and results

The table gives each target of the Kalisz-L1 block implementation
specification against the figure measured, with the run that gave it
(runs/runs.csv, runs/release_1_0_1.rst). The bench figures come from the
sign-off runs of the same build.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict, base | SIGNOFF PASS at every level | quadrant SIGNOFF PASS, l1_cache SIGNOFF PASS, kalisz SIGNOFF OPEN (every check passed but `ir`, listed in `signoff/pending`) | q19, l23, k25 |
| Sign-off verdict, final | SIGNOFF PASS at every level | quadrant_final SIGNOFF PASS, kalisz_final SIGNOFF OPEN (every check passed but `ir`, `record` and `[frozen]` included) | f6, f7 |
| Outline | quadrant at most 6,090, l1_cache 28,870, kalisz 70,041 um2 | 6,089.5, 28,865, 70,040 um2, the same in both revisions | q19, l23, k25 |
| Core clock, setup at SS with 5% OCV and 35 ps uncertainty, extracted wires | 1.25 ns | met at every level in both modes: quadrant +18.8 ps, l1_cache +6.9 ps, kalisz +21.4 ps, quadrant_final +4.4 ps, kalisz_final +21.3 ps; flat over the hierarchy +17.0 ps (base), +12.7 ps (final) | q19, l23, k25, f6, f7, `make check-flat`, `make check-flat-final` |
| Hold at FF, 10 ps uncertainty | 0 ns | +3.5 ps, +6.1 ps, +6.8 ps, +3.6 ps, +6.6 ps; flat +3.4 ps (base), +4.0 ps (final) | q19, l23, k25, f6, f7 |
| Issue select in one cycle, 10% of the period as slack | 125 ps | base 347.4 ps, final 241.6 ps at SS (`make check-select`) | q19, f6 |
| Line rate | 102.0 GB/s (locked goal) | 102.4 GB/s | bench run workload |
| Load issue to line data, no bank contention | at most 8 cycles | 6 cycles over 1,000 loads | bench run workload |
| Victim-tag hit to throttle mask | at most 8 cycles | 6 cycles | bench run throttle |
| Utilization | quadrant 52% (base), 56% (final), l1_cache 56% | 51.7%, 56.2%, 56.0% (`make check-targets`, `make check-targets-final`) | q19, f6, l23 |
| Channels between partitions | at most 12 um | 11.994 um between quadrants, 11.976 um spine | k25 |
| SLVT share | at most 32% a level | quadrant 16.3% (final 6.2%), l1_cache 3.1%, kalisz 11.0% (final 11.1%) | q19, f6, l23, k25, f7 |
| Static IR drop | 2% a rail, 1% a level | quadrant 0.60%, l1_cache 0.65%; top's own cells 0.23% VDD, 0.20% VSS; through the partitions' pins 1.461% VDD, 1.390% VSS in both revisions (own check); the sign-off's figure at `u_l1` 1.91% VDD, 2.05% VSS (open, 'tool:') | q19, l23, k25, f6, f7 |
| Boundary clock skew | 5% of the period (62.5 ps) | sign-off `clocks` passes at every level; flat at most 62.0 ps (base); final 72.3 ps at SS on `u_quad0` (fails, open) | k25, f7, `make check-flat`, `make check-flat-final` |
| DRC, LVS, routing, gate simulation, equivalence | clean | clean at every level of both revisions | q19, l23, k25, f6, f7 |
| Scan | chains flushed, at most 1,000 flops a chain | every chain of every level of both revisions flushes on the final netlists; the longest chain holds 796 flops (final quadrant) | `make signoff` |
| Cells (planned in the specification) | quadrant 20,000, l1_cache 27,000, top 18,000 | 19,454, 27,570, 17,808; final quadrant 21,343 | q19, l23, k25, f6 |

## Status

RTL freeze is declared at commit fa1a60a (see the design specification,
section 12). From there on an RTL change needs a reason from a report, a
review or a failing test, named in its commit, and CI also runs coverage.
The final revision's RTL and bench changes are patches in `eco/`, applied
to a copy by `make final-src`.

Signed off (SIGNOFF PASS): `quadrant`, `l1_cache` and `quadrant_final`.
Not signed off: `kalisz` and `kalisz_final`, both SIGNOFF OPEN on the
static IR analysis alone (below).

Closed:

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
- Both revisions from one `make signoff` of a clean checkout in 3 hours 34
  minutes, every level in its outline goal, the partitions of both
  revisions SIGNOFF PASS and the tops SIGNOFF OPEN on `ir` alone. The final
  top's `record` check now compares its recorded figures and passes.
- Own checks on both revisions: `make check-targets` and
  `make check-targets-final` (all but the IR items on the sign-off's
  figures), `make check-flat` (every item), `make check-select` and the
  scan shift of every level. `make check-flat-final` passes setup and hold
  and fails one skew item (open, below).
- Hand-off views of every level of both revisions (`make handoff`). The
  Liberty views are now written without the SDC's input drivers, and the
  integration notes, section 9, give what the views leave out: scalar
  input constraints, no OCV, no power, no slew limits, and the input
  transition cost measured flat (`make measure-inputs`).

Open, each listed in `signoff/pending`:

- Static IR drop at both tops (`kalisz:ir` and `kalisz_final:ir`, reason
  'tool:'). The sign-off's analysis feeds each partition's whole current in
  at the middle of its supply pins, so its 1.91% on VDD and 2.05% on VSS at
  `u_l1` (runs k25 and f7 with signoff 1.6d, as in k23 and k24) are the
  drop of the vias next to that point. The own items `ir_top_cells` and
  `ir_crossings` stand in, each on its own revision's sign-off outputs:
  `ir_crossings` spreads each partition's current over its pins by its own
  via currents, through the V6 arrays that the top draws, and reads 1.461%
  and 1.390% against 2% on both revisions. The targets' items `ir/RAIL` on
  the sign-off's figures fail (`targets`).
- Flat boundary skew of the final revision (`flat_final`): 72.3 ps at SS
  between the final quadrant's `iss_want` register (390.0 ps, 10.2 ps later
  than the base's) and the top's `iss_grant[2]` (317.7 ps), against
  62.5 ps. Setup and hold pass on that pair. The fix needs new cells in
  the final quadrant's tree or in the final top's clock to `iss_grant`.

Weaknesses found and not yet mended:

- The top was built and signed off with partition views that count the
  SDC's `BUFx2` driver at every input, the clock included (clock to output
  +26.4 ps on the quadrant and +40.8 ps on the L1 at SS). The top's timing
  of partition boundaries is therefore off by that much, in both
  directions. Flat timing reads no view and passes setup and hold on both
  revisions. The hand-off views are written without the drivers.
  Release 1.0's hand-off views had the same offsets (integration notes,
  section 9.3).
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
| `make test` | The test command of CI: lock, design, bench, mutants and coverage at every level of both revisions (the final one on the patched copy of `make final-src`), early constraint checks at every level, l1_cache through placement with its floorplan check, the four-state simulation, the scan shift simulation of the placed L1, and the failing cases of the floorplan check, the four-state simulation, the scan shift simulation and the own target checks |
| `make views-LEVEL` | A partition (`quadrant`, `l1_cache`) from synthesis to its hand-off views |
| `make gds-kalisz` | The top from synthesis to GDS, on the partitions' views |
| `make views-quadrant_final`, `make gds-kalisz_final` | The final revision: the patched quadrant on the base floorplan, and the base top repaired under it |
| `make handoff` | The hand-off views: GDS, LEF, Liberty at three corners (written without input drivers), netlist, SPEF and SDC by mode of every level of both revisions, in `build/handoff/base` and `build/handoff/final` |
| `make signoff` | Every level of both revisions from a clean checkout to GDS, the signoff command on each, the scan shift simulations, the target checks, flat timing of both revisions and the select check, scheduled on the machine's cores (`SIGNOFF_CORES`); steps, times and verdicts in `build/signoff_all/steps.csv` (outside CI, about 3.5 hours on 15 cores) |
| `make measure-inputs` | Slack at the top's inputs by input transition, flat and on the partitions' hand-off views, after `make signoff` and `make handoff` |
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
