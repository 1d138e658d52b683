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
commit 8b5df93), the top's from run k21 (flow of commit 899309a), and the
bench figures from the bench of commit e1bee71, as recorded in
`runs/signoff.csv` by the sign-off runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at every level | quadrant: SIGNOFF PASS; l1_cache: SIGNOFF PASS; kalisz: SIGNOFF OPEN, every check passed but `ir` (listed in `signoff/pending`) | q16, l19, k21 |
| Core clock, setup at SS with 5% OCV and 35 ps uncertainty, extracted wires | 1.25 ns | met at every level in both modes (sign-off slack); flat over the hierarchy +17.4 ps | q16, l19, k21, `make check-flat` |
| Hold at FF, 10 ps uncertainty | 0 ns | met at every level (sign-off); +3.4 ps flat over the hierarchy | q16, l19, k21 |
| Issue select in one cycle, room for the final revision's term | 10% of the period | 0.347 ns of slack (28%) at SS on the routed quadrant | q16 |
| Line rate | 102.0 GB/s (locked goal) | 102.4 GB/s | bench run workload |
| Load issue to line data, no bank contention | at most 8 cycles | 6 cycles over 1,000 loads | bench run workload |
| Victim-tag hit to throttle mask | at most 8 cycles | 6 cycles (14 from the probing load's issue to the mask edge, measured at the ports) | bench run throttle |
| Utilization, quadrant base revision | 52% | 51.7% routed | q16, `make check-targets` |
| Utilization, l1_cache | 56% | 55.0% routed | l19, `make check-targets` |
| Channels between partitions | at most 12 um | 11.994 um between quadrants, 11.976 um spine | k21, `make check-targets` |
| SLVT share | at most 32% a level | quadrant 16.3%, l1_cache 3.0%, kalisz 11.0% | q16, l19, k21 |
| Static IR drop | 2% a rail, shared between levels | partitions within their 1% share; top's own cells 0.25% VDD, 0.18% VSS; the sign-off's figure at `u_l1` 2.14% VDD, 1.53% VSS (pending, see below) | q16, l19, k21 |
| Clock skew at the port registers | 5% of the period (62.5 ps) | sign-off `clocks` passes at every level; flat boundary skew see below | q16, l19, k21 |
| DRC, LVS, routing, gate simulation, equivalence | clean | clean at every level | q16, l19, k21 |
| Scan | chains flushed | every chain of every level flushes on the final netlists | `make scan-shift-LEVEL` |
| Top routing | no overflow, no router violation | 0 overflow, 0 router violations after the repair's clean-up | k21, runs/top_signoff.rst |
| Cells (estimate in the specification) | quadrant 20,000, l1_cache 19,000, top 12,000 | 19,454, 26,708, 17,753 routed and repaired | q16, l19, k21 |

Flat timing (`make check-flat`, run k21 with the partitions' sign-off
outputs of q16 and l19, one session a corner) gives setup +26.8 ps at the
slow corner and hold +3.4 ps at the fast corner over the whole hierarchy.
The boundary skew between the registers on the two sides of a partition's
port misses its 62.5 ps bound at the slow corner at `u_l1` (80.6 ps) and
`u_quad2` (63.9 ps); every register's arrival is within 62.5 ps of the
flat mean, and the fast corner passes.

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
  simulation that flushes every chain of every level's final netlist
  (`make scan-shift-LEVEL`).
- Both partitions taken through clock tree, routing, extracted-wire repair,
  clean-up of router violations, GDS and hand-off views by
  `make views-LEVEL`, and signed off: quadrant (q16, SIGNOFF PASS, run
  again with the current configuration) and l1_cache (l19, SIGNOFF PASS).
- The top taken from the partitions' views to GDS by `make gds-kalisz`
  (k21): the throttle in the corner beside the L1, a clock trunk down the
  centre channel with the register tree cleaned up after the builder
  (doc/flow.rst, section 6), no overflow, no router violation, and a full
  sign-off run in both modes in which every check but `ir` passed
  (runs/top_signoff.rst).

Open, each listed in `signoff/pending`:

- Static IR drop at the top (`kalisz:ir`, reason 'tool:'). The sign-off's
  analysis feeds each partition's whole current in at the middle of its
  supply pins, so its 2.14% on VDD and 1.53% on VSS at `u_l1` (run k21) are
  the drop of the few vias next to that point. The own items
  `ir_top_cells/RAIL` of `make check-targets` stand in: the top's own cells
  see 0.245% and 0.177%, 0.850% and 0.698% with the worst partition's own
  drop, against 2%. They do not count the vias into the partitions. The
  targets' items `ir/RAIL` on the sign-off's figures fail (`targets`).
- Flat timing (`flat_timing`): boundary skew at `u_l1` and `u_quad2` at the
  slow corner, as above.
- The top's verdict is therefore SIGNOFF OPEN, not SIGNOFF PASS
  (runs/top_signoff.rst).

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
