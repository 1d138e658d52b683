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

![Routed top](runs/img/kalisz_routed.png)

## Targets and results

The table gives each target of the Kalisz-L1 block implementation
specification against the figure measured, with the run that gave it
(runs/runs.csv, runs/closure.rst). The base revision's figures come from
runs q17, l21 and k23 of one build from a clean checkout with an empty
`build/` (commits 37b3305 and 600878c, flow and RTL of commit 600878c;
runs/closure.rst, section 1), the final revision's from runs f1 and f2
(commit 8691dcc), and the bench figures from the sign-off runs of those
builds, as recorded in `runs/signoff.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict, base | SIGNOFF PASS at every level | quadrant SIGNOFF PASS, l1_cache SIGNOFF PASS, kalisz SIGNOFF OPEN (every check passed but `ir`, listed in `signoff/pending`) | q17, l21, k23 |
| Sign-off verdict, final | SIGNOFF PASS at every level | quadrant_final SIGNOFF PASS; kalisz_final not signed off (see Status) | f1, f2 |
| Outline | quadrant at most 6,090, l1_cache 28,870, kalisz 70,041 um2 | 6,089.5, 28,865.4, 70,040.3 um2 | q17, l21, k23 |
| Core clock, setup at SS with 5% OCV and 35 ps uncertainty, extracted wires | 1.25 ns | met at every level in both modes: +18.8 ps, +6.9 ps, +23.6 ps; flat over the hierarchy -14.2 ps (open, see below) | q17, l21, k23, `make check-flat` |
| Hold at FF, 10 ps uncertainty | 0 ns | +3.5 ps, +6.1 ps, +6.8 ps; +3.4 ps flat | q17, l21, k23 |
| Issue select in one cycle, 10% of the period as slack | 125 ps | base 347.4 ps, final 241.6 ps at SS on the routed quadrant | q17, f1 |
| Line rate | 102.0 GB/s (locked goal) | 102.4 GB/s | bench run workload |
| Load issue to line data, no bank contention | at most 8 cycles | 6 cycles over 1,000 loads | bench run workload |
| Victim-tag hit to throttle mask | at most 8 cycles | 6 cycles | bench run throttle |
| Utilization | quadrant 52% (base), 56% (final), l1_cache 56% | 51.7%, 56.2%, 56.0% (`make check-targets`; sign-off's placement 56.2%) | q17, f1, l21 |
| Channels between partitions | at most 12 um | 11.994 um between quadrants, 11.976 um spine | k23 |
| SLVT share | at most 32% a level | quadrant 16.3%, l1_cache 3.1%, kalisz 11.0% | q17, l21, k23 |
| Static IR drop | 2% a rail, 1% a level | quadrant 0.60%, l1_cache 0.65%; top's own cells 0.23% VDD, 0.20% VSS; through the partitions' pins 1.46% VDD, 1.39% VSS (own check); the sign-off's figure at `u_l1` 1.91% VDD, 2.05% VSS (open, 'tool:') | q17, l21, k23 |
| Boundary clock skew | 5% of the period (62.5 ps) | sign-off `clocks` passes at every level; flat at most 62.0 ps (slow), 49.1 ps (fast) | k23, `make check-flat` |
| DRC, LVS, routing, gate simulation, equivalence | clean | clean at every level of both revisions | q17, l21, k23, f1 |
| Scan | chains flushed, at most 1,000 flops a chain | every chain of every level flushes on the final netlists | `make scan-shift-LEVEL` |
| Cells (planned in the specification) | quadrant 20,000, l1_cache 27,000, top 18,000 | 19,454, 27,570, 17,808; final quadrant 21,343 | q17, l21, k23, f1 |

Flat timing (`make check-flat`, run k23 with the partitions' sign-off
outputs of q17 and l21, one session a corner) meets hold (+3.4 ps, fast),
the boundary skew bound and the arrival bound at both corners, and misses
setup at the slow corner by 14.2 ps on ten input paths from `l2req_ready`
into the L1's L2 request queue (listed in `signoff/pending`).

## Status

RTL freeze is declared at commit fa1a60a (see the design specification,
section 12). From there on an RTL change needs a reason from a report, a
review or a failing test, named in its commit, and CI also runs coverage.
The final revision's RTL and bench changes are patches in `eco/`, applied
to a copy by `make final-src`.

Closed:

- Specification, interface, integration notes, review table with each
  row's test and result, floorplan, flow, scan and own-check documents
  (`doc/`); the planned cells by unit (specification, section 1.1).
- Two Murphi models of the L1 protocol (`make model`).
- RTL of every level at full size (WARPS = 16), frozen; the final
  revision's graded throttle specified (specification, section 10;
  interface, sections 3.5 and 4.2), reviewed, and implemented as
  `eco/final_rtl.patch` (+9.5% cells on the quadrant).
- Self-checking testbench, twelve runs. Coverage of lines and branches
  kalisz 99.6/98.7%, quadrant 98.6/97.4%, l1_cache 100/100%. Mutants
  caught kalisz 28/30 and 20/20, quadrant 30/30 and 16/20, l1_cache 28/30
  and 20/20; each survivor is shown equivalent or unreachable at the
  block's ports in runs/mutants.rst. The final revision's bench
  (`eco/final_bench.patch`) runs every base test and nine graded-throttle
  runs; sustained rates are exactly 1/N for N from 3 to 63.
- Scan: chains stitched by location at every level, flushed on every
  final netlist (`make scan-shift-LEVEL`, `make scan-shift-quadrant_final`).
- Base revision from a clean checkout: quadrant and l1_cache SIGNOFF PASS
  in their outline goals, the top to GDS with no overflow and no router
  violation and every sign-off check passed but `ir`.
- Final quadrant (f1): built from the patch on the base quadrant's
  floorplan database, 56.2% in the base outline with the base's pins
  (`[frozen]` passes), SIGNOFF PASS.
- Hand-off views of every level of both revisions (`make handoff`).

Open, each listed in `signoff/pending`:

- Static IR drop at the top (`kalisz:ir`, reason 'tool:'). The sign-off's
  analysis feeds each partition's whole current in at the middle of its
  supply pins, so its 1.91% on VDD and 2.05% on VSS at `u_l1` (run k23) are
  the drop of the vias next to that point. The own items `ir_top_cells` and
  `ir_crossings` of `make check-targets` stand in: the latter spreads each
  partition's current over its pins by its own via currents, through the
  V6 arrays that the top draws, and reads 1.461% and 1.390% against 2%.
  The targets' items `ir/RAIL` on the sign-off's figures fail (`targets`).
- Flat setup at the slow corner, -14.2 ps (`flat_timing`), as above. The
  top's own timing of those paths by the L1's Liberty view gives +78.2 ps,
  so the view is 92 ps more lenient than the flat netlist at
  `u_l1/l2req_ready`: 28 ps of it is the view's arc against the L1 timed
  alone, and 38 ps the slow edge that the top's long wire gives the L1's
  first buffer (runs/closure.rst, section 5).
- The final top (f2), the base top's routed database repaired under the
  final quadrant's views, passes timing, routing, LVS and `[frozen]`, but
  fails the sign-off's `macros` check: the database still holds the base
  quadrant's abstract, whose obstructions differ from the final one's.
  The swap stage now builds the database from the base top's DEF under the
  final abstract (run f3). The repair of that database did not converge
  (313 router violations after the eco stage, and the clean-up rose from 16
  to 64), so f3 was stopped. Keeping the routed database and replacing only
  the quadrant's abstract in it is the next attempt.
- Release 1.0 is not made: it needs both revisions signed off.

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
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and SDC by mode of every level of both revisions, in `build/handoff/base` and `build/handoff/final` |
| `make signoff` | Every level of both revisions from a clean checkout to GDS, the signoff command on each, then the scan shift simulations, the target checks and flat timing (outside CI) |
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
