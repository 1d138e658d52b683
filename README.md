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

This is release 1.0. Its figures come from one build of both revisions from
a clean checkout with an empty `build/` (runs q18, l22, k24, f4 and f5,
runs/release.rst), whose every flow stage is unchanged at commit f817f5a.

![Routed top, run k24](runs/img/kalisz_routed.png)

## Targets and results

The table gives each target of the Kalisz-L1 block implementation
specification against the figure measured, with the run that gave it
(runs/runs.csv, runs/release.rst). The bench figures come from the
sign-off runs of the same build.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict, base | SIGNOFF PASS at every level | quadrant SIGNOFF PASS, l1_cache SIGNOFF PASS, kalisz SIGNOFF OPEN (every check passed but `ir`, listed in `signoff/pending`) | q18, l22, k24 |
| Sign-off verdict, final | SIGNOFF PASS at every level | quadrant_final SIGNOFF PASS, kalisz_final SIGNOFF FAIL on `ir` (the base top's open item, see Status) and on its first `record`, whose row did not exist yet (recorded since) | f4, f5 |
| Outline | quadrant at most 6,090, l1_cache 28,870, kalisz 70,041 um2 | 6,089.5, 28,865, 70,040 um2, the same in both revisions | q18, l22, k24 |
| Core clock, setup at SS with 5% OCV and 35 ps uncertainty, extracted wires | 1.25 ns | met at every level in both modes: quadrant +18.8 ps, l1_cache +6.9 ps, kalisz +21.4 ps, quadrant_final +4.4 ps, kalisz_final +21.3 ps; flat over the hierarchy +17.0 ps | q18, l22, k24, f4, f5, `make check-flat` |
| Hold at FF, 10 ps uncertainty | 0 ns | +3.5 ps, +6.1 ps, +6.8 ps, +3.6 ps, +6.6 ps; +3.4 ps flat | q18, l22, k24, f4, f5 |
| Issue select in one cycle, 10% of the period as slack | 125 ps | base 347.4 ps, final 241.6 ps at SS (`make check-select`) | q18, f4 |
| Line rate | 102.0 GB/s (locked goal) | 102.4 GB/s | bench run workload |
| Load issue to line data, no bank contention | at most 8 cycles | 6 cycles over 1,000 loads | bench run workload |
| Victim-tag hit to throttle mask | at most 8 cycles | 6 cycles | bench run throttle |
| Utilization | quadrant 52% (base), 56% (final), l1_cache 56% | 51.7%, 56.2%, 56.0% (`make check-targets`; sign-off's placement 56.2% for the L1) | q18, f4, l22 |
| Channels between partitions | at most 12 um | 11.994 um between quadrants, 11.976 um spine | k24 |
| SLVT share | at most 32% a level | quadrant 16.3%, l1_cache 3.1%, kalisz 11.0% | q18, l22, k24 |
| Static IR drop | 2% a rail, 1% a level | quadrant 0.60%, l1_cache 0.65%; top's own cells 0.23% VDD, 0.20% VSS; through the partitions' pins 1.46% VDD, 1.39% VSS (own check); the sign-off's figure at `u_l1` 1.91% VDD, 2.05% VSS (open, 'tool:') | q18, l22, k24 |
| Boundary clock skew | 5% of the period (62.5 ps) | sign-off `clocks` passes at every level; flat at most 62.0 ps (slow), 49.1 ps (fast) | k24, `make check-flat` |
| DRC, LVS, routing, gate simulation, equivalence | clean | clean at every level of both revisions | q18, l22, k24, f4, f5 |
| Scan | chains flushed, at most 1,000 flops a chain | every chain of every level of both revisions flushes on the final netlists; the longest chain holds 796 flops (final quadrant) | `make signoff` |
| Cells (planned in the specification) | quadrant 20,000, l1_cache 27,000, top 18,000 | 19,454, 27,570, 17,808; final quadrant 21,343 | q18, l22, k24, f4 |

## Status

RTL freeze is declared at commit fa1a60a (see the design specification,
section 12). From there on an RTL change needs a reason from a report, a
review or a failing test, named in its commit, and CI also runs coverage.
The final revision's RTL and bench changes are patches in `eco/`, applied
to a copy by `make final-src`.

Signed off (SIGNOFF PASS): `quadrant`, `l1_cache` and `quadrant_final`,
each also with `signoff run --release` (runs/release.rst, section 6).
Not signed off: `kalisz` (SIGNOFF OPEN) and `kalisz_final` (SIGNOFF FAIL).
Their only failing design check is the static IR analysis below. The final
top's runs also failed `record` because its figures had not been recorded
yet. They are recorded now, but no run has compared them since.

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
  cases of review rows R18 to R27, and the base RTL in lockstep with the
  final block until the table is first programmed.
- Base revision from a clean checkout, every level in its outline goal:
  quadrant and l1_cache SIGNOFF PASS, the top SIGNOFF OPEN on `ir` alone.
  Flat timing over the hierarchy now passes every item (setup +17.0 ps at
  SS, from -14.2 ps): the top's repair times `l2req_ready` 100 ps late,
  because the L1's view cannot show the slow edge of the top's wire
  (runs/release.rst, section 3).
- Final revision in the base outline with the base's pins and pin
  placement: quadrant_final SIGNOFF PASS at 56.2% (`[frozen]` passes); the
  final top is the base top's routed database with the final quadrant's
  abstract swapped in and one repair cell, and passes every sign-off check
  but `ir`, `[frozen]` included.
- Own checks: `make check-targets` (all but the IR items on the sign-off's
  figures), `make check-flat`, `make check-select` and the scan shift of
  every level of both revisions pass.
- Hand-off views of every level of both revisions (`make handoff`).

Open, each listed in `signoff/pending`:

- Static IR drop at the top (`kalisz:ir` and `kalisz_final:ir`, reason
  'tool:'). The sign-off's analysis feeds each partition's whole current in
  at the middle of its supply pins, so its 1.91% on VDD and 2.05% on VSS at
  `u_l1` (runs k24 and f5 with signoff 1.6d, as in k23) are the
  drop of the vias next to that point. The own items `ir_top_cells` and
  `ir_crossings` of `make check-targets` stand in: the latter spreads each
  partition's current over its pins by its own via currents, through the
  V6 arrays that the top draws, and reads 1.461% and 1.390% against 2%.
  The targets' items `ir/RAIL` on the sign-off's figures fail (`targets`).
  The own items were run on the base top only.
- Release 1.0 is therefore recorded with the top open at both revisions:
  `signoff run --release` gives SIGNOFF FAIL on `ir` at the top, and on
  `ir` and `record` at the final top, whose three area figures were
  recorded only after that run (runs/release.rst, section 6).

Weaknesses found and not yet mended:

- Three mutants of the final top survive with no test yet (runs/mutants.rst,
  section 6): two on one warp's token counter in one quadrant (102 and
  104), since the graded runs throttle warps of quadrants 0 and 3 only, and
  one on the L1 pipeline's install-read condition (94). A fourth, on the
  final quadrant's counter reset (91), cannot be seen at the block's ports.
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
| `make handoff` | The hand-off views: GDS, LEF, Liberty at three corners, netlist, SPEF and SDC by mode of every level of both revisions, in `build/handoff/base` and `build/handoff/final` |
| `make signoff` | Every level of both revisions from a clean checkout to GDS, the signoff command on each, then the scan shift simulations of both revisions, the target checks, flat timing and the select check (outside CI) |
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
