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

![Placed top level](runs/img/kalisz_placed.png)

## Targets and results

The table gives each target of the Kalisz-L1 block implementation
specification against the figure measured so far, with the run that gave
it. Figures come from commit 63fd3d0 unless the run names another.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 35 ps uncertainty | 1.25 ns | Placed WNS with scan flops: quadrant -0.000 ns, l1_cache -0.014 ns, kalisz +0.043 ns (within the 0.06 ns placement bar) | q8, l8, k5 in runs/runs.csv |
| Issue select, one cycle with room for the final revision's term | 10% of the period | 0.410 ns of slack (33%) after placement | q8 |
| Line rate | 102.0 GB/s (locked goal) | 102.4 GB/s | bench run workload, FIGURE return_gbps |
| Load issue to line data, no bank contention | at most 8 cycles | 6 cycles over 1,000 loads | bench run workload |
| Victim-tag hit to throttle mask | at most 8 cycles | 6 cycles by the pipeline of the specification, section 4; not yet measured by the bench | none |
| Utilization, quadrant base revision | 52% | core sized for 52% after 15% repair growth; 45.9% at placement | q8, runs/quadrant_outline.rst |
| Utilization, l1_cache | 56% | 54.2% at placement | l8 |
| Channels between partitions | at most 12 um | 6 um between quadrants, 12 um spine | k5, doc/floorplan.rst |
| SLVT share | at most 32% a level | quadrant 18.9%, l1_cache 5.4%, kalisz 11.2% | q8, l8, k5 |
| Cells (estimate in the specification) | quadrant 20,000, l1_cache 19,000, top 12,000 | 20,861, 23,655, 15,496 after synthesis | q7, l7, k4 |
| Top global route | no overflow | 86,359 overflow, almost all inside the partition outlines next to their pins; 377 in the spine | k5, open |
| Hold at FF, IR drop, DRC, LVS, routing | see the specification | not run yet | none |
| Mutants caught | 85% of 30, 70% of 20 in control | l1_cache passes; quadrant 22 of 30; kalisz 24 of 30 | CI function checks |

The design is not signed off. Routing, the clock trees, GDS and the full
sign-off run of every level have not been done yet, so hold at the fast
corner, IR drop, DRC and LVS have no figures.

## Status

Closed: the specification and its interface, integration notes and review
table; the two protocol models of the L1, which found and fixed three faults
of the plan's rules; the RTL of every level at full size (WARPS = 16); the
self-checking testbench with eleven runs, all passing on the RTL; the
four-state reset simulation; the constraints of every level by mode; and
synthesis, floorplan, power grid and placement of every level.

Open, each listed in `signoff/pending` where sign-off judges it:

- Mutants of quadrant (22 of 30) and kalisz (24 of 30) survive above the
  bar; the bench needs cases for victim-tag way 1, the drop counter, the
  per-set replacement pointer and the tag sweep of the upper sets.
- The top's global route overflows (86,359), almost all of it in the
  partitions' blocked outlines next to their pins, and hold with ideal
  clocks reads -61.2 ns on the shift-mode path from scan_en to the APB
  flops (runs/kalisz_first_placement.rst).
- The score-loop latency is not measured by the bench.
- Clock trees, routing, GDS, hand-off views and a full sign-off run of
  every level have not been done. `make signoff` does not exist yet.

The mutation flow first failed on a Yosys-written part-select with a
negative start index, which Verilator misreads. The owner-word write of the
L1 is coded way by way to avoid it; its function is unchanged.

## Building and testing

The tools below must be installed: `signoff` (the project's sign-off
command), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7
platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout and,
for the protocol models only, Debian's `rumur`.

| Command | What it does |
|---|---|
| `make test` | The test command of CI: lock, design, bench and mutants at every level, early constraint checks at every level, l1_cache through global placement with its floorplan check, the floorplan check's failing case, and the four-state simulation with its failing case |
| `make place-LEVEL` | Synthesis, floorplan, power grid and placement of one level (`quadrant`, `l1_cache`, `kalisz`) |
| `make model` | The two Murphi models of the L1 protocol (outside CI) |
| `make early` | Early sign-off constraint checks of every level |
| `make fourstate` | The four-state reset simulation of the RTL and the synthesized netlists |

`build/` holds every result and is never committed. The pictures in
`runs/img/` are written by `flow/scripts/image.tcl` during placement.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Testbench, reference model, macro simulation models, four-state bench |
| `model/` | Murphi models of the L1 protocol |
| `constraints/` | SDC of every level, by mode |
| `flow/` | Synthesis settings and the OpenROAD stages of every level |
| `designs/`, `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, integration notes, review table, protocol model, floorplan |
| `runs/` | Table of runs, run records and layout pictures |
| `scripts/`, `tests/cases/` | Own checks and the inputs on which they must fail |
