#!/usr/bin/env python3
# =============================================================================
# targets.py  Utilization, channels, SLVT, shared IR drop and latency
# =============================================================================
import argparse
import csv
import json
import os
import re
import subprocess
import sys

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
LEVELS            = ("quadrant", "l1_cache", "kalisz")
PARTITIONS        = ("quadrant", "l1_cache")
TOP               = "kalisz"
UTILIZATION_PCT   = {"quadrant": 52.0, "l1_cache": 56.0}
UTILIZATION_BAND  = 2.0
CHANNEL_UM        = 12.0
SLVT_PCT          = 32.0
IR_DROP_PCT       = 2.0
LATENCY_CYCLES    = 8
LATENCY_FIGURES   = ("issue_to_data_cycles", "score_loop_cycles")
QUADRANTS         = ("u_quad0", "u_quad1", "u_quad2", "u_quad3")
CACHE             = "u_l1"

HERE = os.path.dirname(os.path.abspath(__file__))
results = []


def verdict(item, ok, figure, limit, detail=""):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {item:<30} {figure:>10} {limit:<14} {detail}".rstrip())


# -----------------------------------------------------------------------------
# Databases
# -----------------------------------------------------------------------------
def measure(level, database, arguments):
    """MEASURE lines of targets.tcl for one database, or the reason it failed."""
    if not os.path.isfile(database):
        return None, f"cannot read {database}"
    os.makedirs(arguments.out, exist_ok=True)
    log = os.path.join(arguments.out, f"targets_{level}.log")
    environment = dict(os.environ, TARGETS_DB=database, TARGETS_LEFS=" ".join(arguments.lef))
    command = [arguments.openroad, "-no_init", "-no_splash", "-exit",
               "-threads", str(arguments.threads), os.path.join(HERE, "targets.tcl")]
    try:
        run = subprocess.run(command, env=environment, capture_output=True, text=True,
                             timeout=arguments.time_limit)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f"openroad did not finish on {database}: {error}"
    with open(log, "w") as stream:
        stream.write(run.stdout + run.stderr)
    if run.returncode != 0:
        return None, f"openroad ended with {run.returncode} on {database}, see {log}"

    found = {"block": []}
    for line in run.stdout.splitlines():
        if not line.startswith("MEASURE "):
            continue
        fields = line.split()[1:]
        try:
            if fields[0] == "block":
                name, master, status = fields[1:4]
                box = [float(value) for value in fields[4:8]]
                if len(box) != 4 or len(fields) != 8:
                    raise ValueError
                found["block"].append({"name": name, "master": master, "status": status,
                                       "box": box})
            elif fields[0] == "design":
                found["design"] = fields[1]
            elif fields[0] == "end":
                found["end"] = True
            else:
                found[fields[0]] = float(fields[1])
        except (IndexError, ValueError):
            return None, f"unparsed line in {log}: {line}"
    wanted = ("design", "core_area_um2", "cell_area_um2", "tap_area_um2", "macro_area_um2",
              "cells", "slvt_cells", "unplaced", "end")
    missing = [name for name in wanted if name not in found]
    if missing:
        return None, f"no {', '.join(missing)} in {log}"
    if found["design"] != level:
        return None, f"{database} holds {found['design']}, not {level}"
    return found, None


def check_utilization(level, found, reason):
    target = UTILIZATION_PCT[level]
    limit = f"{target - UTILIZATION_BAND:.0f}-{target + UTILIZATION_BAND:.0f}%"
    if found is None:
        verdict(f"utilization/{level}", False, "none", limit, reason)
        return
    used = found["cell_area_um2"] + found["tap_area_um2"] + found["macro_area_um2"]
    core = found["core_area_um2"]
    if core <= 0:
        verdict(f"utilization/{level}", False, "none", limit, "core area is zero")
        return
    share = 100.0 * used / core
    verdict(f"utilization/{level}", abs(share - target) <= UTILIZATION_BAND, f"{share:.2f}%", limit,
            f"target {target:g}% within {UTILIZATION_BAND:g} points; cells {found['cell_area_um2']:.1f}, "
            f"taps {found['tap_area_um2']:.1f}, macros {found['macro_area_um2']:.1f} "
            f"over a core of {core:.1f} um2")


def check_slvt(level, found, reason):
    limit = f"<={SLVT_PCT:g}%"
    if found is None:
        verdict(f"slvt/{level}", False, "none", limit, reason)
        return
    cells, slvt = int(found["cells"]), int(found["slvt_cells"])
    if cells == 0:
        verdict(f"slvt/{level}", False, "none", limit, "no standard cells counted")
        return
    share = 100.0 * slvt / cells
    verdict(f"slvt/{level}", share <= SLVT_PCT, f"{share:.2f}%", limit,
            f"{slvt} SLVT of {cells} cells, fill, decap and taps left out")


def check_channels(found, reason):
    """Gaps between neighbouring quadrants, and the spine above u_l1."""
    limit = f"<={CHANNEL_UM:g}um"
    names = [f"channel/{west}-{east}" for west, east in zip(QUADRANTS, QUADRANTS[1:])]
    names.append("channel/spine")
    if found is None:
        for name in names:
            verdict(name, False, "none", limit, reason)
        return
    quadrants = [block for block in found["block"] if block["master"] == "quadrant"]
    caches = [block for block in found["block"] if block["master"] == "l1_cache"]
    faults = []
    if sorted(block["name"] for block in quadrants) != sorted(QUADRANTS) or \
            [block["name"] for block in caches] != [CACHE]:
        faults.append("partitions found: " + " ".join(block["name"] for block in quadrants + caches))
    unplaced = [block["name"] for block in quadrants + caches
                if block["status"] not in ("PLACED", "FIRM", "LOCKED", "COVER")]
    if unplaced:
        faults.append(f"not placed: {' '.join(unplaced)}")
    if faults:
        for name in names:
            verdict(name, False, "none", limit, "; ".join(faults))
        return

    # Quadrants side by side, west to east
    quadrants.sort(key=lambda block: block["box"][0])
    for west, east in zip(quadrants, quadrants[1:]):
        item = f"channel/{west['name']}-{east['name']}"
        x0, y0, x1, y1 = west["box"]
        u0, v0, u1, v1 = east["box"]
        if min(y1, v1) <= max(y0, v0):
            verdict(item, False, "none", limit, "the two quadrants do not face each other")
            continue
        gap = u0 - x1
        verdict(item, 0 <= gap <= CHANNEL_UM, f"{gap:.3f}um", limit,
                f"{west['name']} east edge {x1:.3f} to {east['name']} west edge {u0:.3f}")

    # Spine between the quadrant row and the L1
    cache = caches[0]
    c0, _, c1, top_edge = cache["box"]
    above = [block for block in quadrants if block["box"][0] < c1 and c0 < block["box"][2]]
    if not above:
        verdict("channel/spine", False, "none", limit, f"no quadrant above {cache['name']}")
        return
    gaps = [(block["box"][1] - top_edge, block["name"]) for block in above]
    widest, name = max(gaps)
    narrowest = min(gap for gap, _ in gaps)
    verdict("channel/spine", 0 <= narrowest and widest <= CHANNEL_UM, f"{widest:.3f}um", limit,
            f"spine height, {cache['name']} north edge {top_edge:.3f} to {name} south edge "
            f"{top_edge + widest:.3f}, {len(above)} quadrants above it")


# -----------------------------------------------------------------------------
# Sign-off reports
# -----------------------------------------------------------------------------
def load_report(path):
    if not os.path.isfile(path):
        return None, f"cannot read {path}"
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        return None, f"cannot parse {path}: {error}"
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict) \
            or not isinstance(report.get("checks"), dict):
        return None, f"{path} has no figures or checks"
    return report, None


def number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool)


def rail_drops(path):
    """Worst drop of each rail from the ir check's items drop/NET, and the level's figure."""
    report, reason = load_report(path)
    if report is None:
        return None, None, reason
    figure = report["figures"].get("ir_drop_pct")
    if not number(figure):
        return None, None, f"no ir_drop_pct figure in {path}"
    rails = {}
    for item in (report["checks"].get("ir") or {}).get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) %", item.get("text", ""))
        if not match:
            return None, None, f"unparsed item {name} in {path}: {item.get('text', '')!r}"
        rails[name[len("drop/"):]] = float(match.group(1))
    if rails and abs(max(rails.values()) - figure) > 1e-3 * max(1.0, figure):
        return None, None, f"ir_drop_pct {figure} is not the worst rail {max(rails.values())} in {path}"
    return rails, figure, None


def levels_drops(paths, levels, faults):
    """Rails and figure of each level's report; reasons go to faults."""
    drops = {}
    for level in levels:
        rails, figure, reason = rail_drops(paths[level])
        if reason:
            faults.append(reason)
        else:
            drops[level] = (rails, figure)
    return drops


def check_ir(paths):
    limit = f"<={IR_DROP_PCT:g}%"
    faults = []
    drops = levels_drops(paths, LEVELS, faults)
    names = sorted({rail for rails, _ in drops.values() for rail in rails})
    if faults:
        for rail in names or ["all"]:
            verdict(f"ir/{rail}", False, "none", limit, "; ".join(faults))
        return

    # A level without per-rail items counts its worst rail on every rail
    if not names:
        names = ["all"]
    for rail in names:
        share, worst_only = {}, []
        for level, (rails, figure) in drops.items():
            share[level] = rails.get(rail, figure)
            if rail not in rails:
                worst_only.append(level)
        partition = max(PARTITIONS, key=lambda level: share[level])
        total = share[TOP] + share[partition]
        detail = (f"top {share[TOP]:.3f}% plus {partition} {share[partition]:.3f}% "
                  f"(quadrant {share['quadrant']:.3f}%, l1_cache {share['l1_cache']:.3f}%)")
        if worst_only:
            detail += f", worst rail taken for {' '.join(worst_only)}"
        verdict(f"ir/{rail}", total <= IR_DROP_PCT, f"{total:.3f}%", limit, detail)


# The sign-off's static IR analysis places each hardened partition's whole
# current at the middle of its supply pins (run k20's ir/VDD.current.csv: the L1's
# 109 mA enters at x 152.172 um on each of its 18 M6 VDD pins), so the drop
# that it reports at a partition is that of the one or two top-level vias
# next to that point. The items ir_top_cells/RAIL stand in for it: the worst
# drop at the top's own cells, from the same analysis's voltage tables with
# the partitions' nodes left out, plus the worst partition's own drop.
def top_cell_drops(path):
    """Worst drop of each rail at the top's own instances, in % of the supply."""
    report, reason = load_report(path)
    if report is None:
        return None, reason
    folder = os.path.join(os.path.dirname(path), "ir")
    drops = {}
    for item in (report["checks"].get("ir") or {}).get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        rail = name[len("drop/"):]
        match = re.match(r"\s*([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) %.*?, "
                         r"([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?) mV", item.get("text", ""))
        if not match or float(match.group(1)) <= 0:
            return None, f"unparsed item {name} in {path}: {item.get('text', '')!r}"
        supply_mv = float(match.group(2)) / float(match.group(1)) * 100.0
        table = os.path.join(folder, f"{rail}.voltage.csv")
        try:
            with open(table) as stream:
                rows = list(csv.DictReader(stream))
        except OSError as error:
            return None, f"cannot read {table}: {error}"
        volts = []
        for row in rows:
            try:
                volts.append((row["Instance"], float(row["Voltage"]) * 1000.0))
            except (KeyError, TypeError, ValueError):
                return None, f"unparsed row of {table}: {row}"
        if not volts:
            return None, f"no rows in {table}"
        power = sorted(mv for _, mv in volts)[len(volts) // 2] > supply_mv / 2
        partition_nodes = set(QUADRANTS) | {CACHE}
        own = [supply_mv - mv if power else mv
               for instance, mv in volts if instance not in partition_nodes]
        if not own:
            return None, f"no top-level instance in {table}"
        drops[rail] = max(own) / supply_mv * 100.0
    if not drops:
        return None, f"no drop/NET item in {path}"
    return drops, None


def check_ir_top_cells(paths):
    limit = f"<={IR_DROP_PCT:g}%"
    top, reason = top_cell_drops(paths[TOP])
    faults = [reason] if reason else []
    partitions = levels_drops(paths, PARTITIONS, faults)
    if faults:
        for rail in sorted(top or {}) or ["all"]:
            verdict(f"ir_top_cells/{rail}", False, "none", limit, "; ".join(faults))
        return
    for rail, own in sorted(top.items()):
        share = {level: rails.get(rail, figure) for level, (rails, figure) in partitions.items()}
        partition = max(PARTITIONS, key=lambda level: share[level])
        total = own + share[partition]
        verdict(f"ir_top_cells/{rail}", total <= IR_DROP_PCT, f"{total:.3f}%", limit,
                f"top's own cells {own:.3f}% plus {partition} {share[partition]:.3f}%")


def check_latency(path):
    limit = f"<={LATENCY_CYCLES}"
    report, reason = load_report(path)
    if report is not None:
        bench = report["checks"].get("bench") or {}
        if bench.get("status") != "pass":
            reason = f"the bench did not pass in {path} (status {bench.get('status')})"
    for figure in LATENCY_FIGURES:
        item = f"latency/{figure}"
        if reason:
            verdict(item, False, "none", limit, reason)
            continue
        value = report["figures"].get(f"bench_{figure}")
        if not number(value):
            verdict(item, False, "none", limit, f"no figure bench_{figure} in {path}")
            continue
        worst = report["figures"].get(f"bench_max_{figure}")
        detail = f"bench_{figure} of the workload run"
        if number(worst):
            detail += f", {worst:g} at most over all runs"
        verdict(item, value <= LATENCY_CYCLES, f"{value:g}", limit, detail)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Targets that sign-off does not measure")
    for level in LEVELS:
        parser.add_argument(f"--{level}-db", required=True, help="routed database, .odb or .def")
        parser.add_argument(f"--{level}-report", required=True, help="sign-off report.json")
    parser.add_argument("--bench-report", required=True, help="report.json of a bench run")
    parser.add_argument("--lef", action="append", default=[], help="LEF for a .def database")
    parser.add_argument("--quadrant-utilization", type=float, default=UTILIZATION_PCT["quadrant"],
                        help="52 for the base revision, 56 for the final one")
    parser.add_argument("--out", default="build/checks")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--time-limit", type=float, default=1800)
    arguments = parser.parse_args()
    UTILIZATION_PCT["quadrant"] = arguments.quadrant_utilization

    measured = {}
    for level in LEVELS:
        measured[level] = measure(level, getattr(arguments, f"{level}_db"), arguments)

    for level in PARTITIONS:
        check_utilization(level, *measured[level])
    check_channels(*measured[TOP])
    for level in LEVELS:
        check_slvt(level, *measured[level])
    check_ir({level: getattr(arguments, f"{level}_report") for level in LEVELS})
    check_ir_top_cells({level: getattr(arguments, f"{level}_report") for level in LEVELS})
    check_latency(arguments.bench_report)

    failed = results.count(False)
    print(f"targets: {len(results)} items, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
