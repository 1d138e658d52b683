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
specification against the figure measured so far, with the run that gave
it (runs/runs.csv). The quadrant's figures come from run q16 (RTL of
commit fa1a60a, flow of commit ce0a93a, whose placed and repaired databases
the current flow rebuilds byte for byte), the L1's from run l19 (flow of
commit 8b5df93), the top's from run k18 (flow of commit 9725f9e), and the
bench figures from the bench of commit e1bee71, as recorded in
`runs/signoff.csv` by the sign-off runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | quadrant: SIGNOFF PASS; l1_cache: SIGNOFF PASS; kalisz: routed to GDS, not yet run | q16, l19, k18 |
| Core clock, setup at SS with 5% OCV and 35 ps uncertainty, extracted wires | 1.25 ns | met in both partitions in both modes (sign-off slack); top met on its routed wires in the flow's own report (WNS 0.000 ns) | q16, l19, k18 |
| Hold at FF, 10 ps uncertainty | 0 ns | met in both partitions (sign-off); top +0.010 ns in the flow's own report | q16, l19, k18 |
| Issue select in one cycle, room for the final revision's term | 10% of the period | 0.347 ns of slack (28%) at SS on the routed quadrant | q16 |
| Line rate | 102.0 GB/s (locked goal) | 102.4 GB/s | bench run workload |
| Load issue to line data, no bank contention | at most 8 cycles | 6 cycles over 1,000 loads | bench run workload |
| Victim-tag hit to throttle mask | at most 8 cycles | 6 cycles (14 from the probing load's issue to the mask edge, measured at the ports) | bench run throttle |
| Utilization, quadrant base revision | 52% | 51.7% routed | q16, `make check-targets` |
| Utilization, l1_cache | 56% | 55.1% routed | l17 |
| Channels between partitions | at most 12 um | 11.994 um between quadrants, 11.976 um spine | k18 floorplan |
| SLVT share | at most 32% a level | quadrant 16.3%, l1_cache 3.0%, kalisz 11.0% | q16, l17, k18 |
| Static IR drop | 2% a rail, shared between levels | quadrant and l1_cache within their 1% share; top not yet judged | q16, l19 |
| DRC, LVS, routing, gate simulation, equivalence | clean | clean on both partitions | q16, l19 |
| Scan | chains flushed | every chain of both partitions flushes on the final netlists; top chains on its placed netlist only | `make scan-shift-LEVEL` |
| Top routing | no overflow, no router violation | 0 overflow in 4 minutes, 0 router violations after 8 rounds of the detailed router | k18, runs/top_route.rst |
| Cells (estimate in the specification) | quadrant 20,000, l1_cache 19,000, top 12,000 | 19,454, 26,708, 17,847 routed and repaired | q16, l17, k18 |

## Status

RTL freeze is declared at commit fa1a60a (see the design specification,
section 12). From there on an RTL change needs a reason from a report, a
review or a failing test, named in its commit, and CI also runs coverage.

Closed:

- Specification, interface, integration notes, review table, floorplan,
  flow, scan and own-check documents (`doc/`).
- Two Murphi models of the L1 protocol (`make model`).
- RTL of every level at full size (WARPS = 16), frozen.
- Self-checking testbench, twelve runs: coverage of lines and branches
  kalisz 99.6/98.7%, quadrant 98.5/97.4%, l1_cache 100/100%; mutants caught
  kalisz 27/30 and 17/20, quadrant 30/30 and 16/20, l1_cache 26/30 and
  20/20. The score-loop latency is measured at the ports.
- Scan: chains stitched by location at every level, and a shift
  simulation that flushes every chain (`make scan-shift-LEVEL`).
- Both partitions taken through clock tree, routing, extracted-wire repair,
  clean-up of router violations, GDS and hand-off views by
  `make views-LEVEL`. Both signed off: quadrant (q16) and l1_cache
  (l19, SIGNOFF PASS after the incremental repair and the clean stage).
- The top placed with its throttle in the corner beside the L1, the
  channels between quadrants at 12 um and the partitions on the routing
  tracks, and routed without overflow or router violations (k18).

Open, each listed in `signoff/pending`:

- The top has no full sign-off run yet. Run k18 is routed (WNS 0.000 ns,
  hold -0.005 ns at FF in the flow's own report), and its extracted-wire
  repair (two incremental rounds) leaves WNS 0.000 ns, hold +0.010 ns at FF,
  no slew miss and no router violation; its GDS is written. The top's
  sign-off run has not been made. Flat timing and the IR drop shared between levels are
  therefore not judged either (runs/top_route.rst).

## Building and testing

The tools below must be installed: `signoff` (the project's sign-off
command; only its SIGNOFF PASS counts as signed off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout and, for the protocol
models only, Debian's `rumur`.

| Command | What it does |
|---|---|
| `make test` | The test command of CI: lock, design, bench, mutants and coverage at every level, early constraint checks at every level, l1_cache through placement with its floorplan check, the four-state simulation, the scan shift simulation of the placed L1, and the failing cases of the floorplan check, the four-state simulation, the scan shift simulation and the own target checks |
| `make views-LEVEL` | A partition (`quadrant`, `l1_cache`) from synthesis to its hand-off views |
| `make gds-kalisz` | The top from synthesis to GDS, on the partitions' views |
| `make signoff` | Every level from a clean checkout to GDS, the signoff command on each level, then the scan shift simulations, the target checks and flat timing (outside CI) |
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
