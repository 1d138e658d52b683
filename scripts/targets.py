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
UTILIZATION_BAND  = 0.5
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
    limit = f"{target - UTILIZATION_BAND:.1f}-{target + UTILIZATION_BAND:.1f}%"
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


# -----------------------------------------------------------------------------
# Partition crossings
# -----------------------------------------------------------------------------
# Each level's analysis holds its own supply pins at the supply, so neither
# counts the cuts where the top's straps cross a partition's pins, nor the
# pins between crossings. The items ir_crossings/RAIL solve each pin as a
# resistive line, fed through the cuts that ir_crossings.tcl counts in the
# top's database and loaded where the partition's own IR table draws current
# from it.
def table_number(row, name, path):
    try:
        return float(row[name])
    except (KeyError, TypeError, ValueError):
        raise ValueError(f"unparsed {name} in {path}: {row.get(name)!r}")


def load_crossings(folder):
    """Rows of each rail's crossing table, with numbers parsed."""
    if not os.path.isdir(folder):
        return None, f"no crossing tables in {folder}"
    tables = {}
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".csv"):
            continue
        path = os.path.join(folder, name)
        rows = []
        try:
            with open(path) as stream:
                for row in csv.DictReader(stream):
                    for field in ("pin_xmin", "pin_ymin", "pin_xmax", "pin_ymax", "cuts",
                                  "cut_ohms", "pin_ohms_per_square", "strap_ohms_per_square"):
                        row[field] = table_number(row, field, path)
                    if row.get("x"):
                        for field in ("x", "y", "local_x", "local_y", "strap_xmin", "strap_ymin",
                                      "strap_xmax", "strap_ymax", "strap_is_pin"):
                            row[field] = table_number(row, field, path)
                    else:
                        row["x"] = None
                    rows.append(row)
        except (OSError, ValueError) as error:
            return None, f"cannot read {path}: {error}"
        if not rows:
            return None, f"no rows in {path}"
        tables[name[:-len(".csv")]] = rows
    if not tables:
        log = os.path.join(folder, "crossings.log")
        return None, f"no crossing tables in {folder}" + (f", see {log}" if os.path.isfile(log) else "")
    return tables, None


def report_supply_mv(report, path):
    drop_mv, drop_pct = report["figures"].get("ir_drop_mv"), report["figures"].get("ir_drop_pct")
    if not number(drop_mv) or not number(drop_pct) or drop_pct <= 0:
        raise ValueError(f"no ir_drop_mv and ir_drop_pct figures to give the supply in {path}")
    return drop_mv / drop_pct * 100.0


def segments(path, layers):
    """(layer0, x0, y0, layer1, x1, y1, amperes) of an IR current table, for the given layers."""
    found = []
    try:
        with open(path) as stream:
            reader = csv.reader(stream)
            next(reader, None)
            for row in reader:
                if row[0] not in layers and row[3] not in layers:
                    continue
                found.append((row[0], float(row[1]), float(row[2]),
                              row[3], float(row[4]), float(row[5]), abs(float(row[6]))))
    except (OSError, IndexError, ValueError) as error:
        raise ValueError(f"cannot read {path}: {error}")
    return found


def strap_drops_mv(path, straps):
    """Bound of the top's drop along each strap: every segment's current times its resistance."""
    layers = {strap[0] for strap in straps}
    drops = dict.fromkeys(straps, 0.0)
    seen = set()
    for layer0, x0, y0, layer1, x1, y1, amperes in segments(path, layers):
        if layer0 != layer1:
            continue
        for strap in straps:
            layer, sx0, sy0, sx1, sy1, sheet = strap
            if layer0 == layer and sx0 <= min(x0, x1) and max(x0, x1) <= sx1 \
                    and sy0 <= min(y0, y1) and max(y0, y1) <= sy1:
                seen.add(strap)
                width = min(sx1 - sx0, sy1 - sy0)
                length = abs(x1 - x0) + abs(y1 - y0)
                drops[strap] += amperes * sheet * length / width * 1000.0
    unseen = sorted(set(straps) - seen)
    if unseen:
        layer, x0, y0, x1, y1, _ = unseen[0]
        raise ValueError(f"{path} has no segment on the {layer} strap ({x0:g}, {y0:g}) "
                         f"({x1:g}, {y1:g}), nor on {len(unseen) - 1} more")
    return drops


def pin_taps(path, layer):
    """Points where current leaves the pin layer in a partition's own IR table, in amperes."""
    taps = []
    for layer0, x0, y0, layer1, x1, y1, amperes in segments(path, {layer}):
        if layer0 == layer1:
            continue
        taps.append((x0, y0, amperes) if layer0 == layer else (x1, y1, amperes))
    if not taps:
        raise ValueError(f"no current leaves {layer} in {path}")
    return taps


def line_drops(nodes, ohms_per_um):
    """Drop at each node of a pin, solved as a resistive line.

    nodes are (position, sink amperes, siemens to the strap, strap drop in V),
    sorted by position; the tridiagonal system is solved in one sweep.
    """
    count = len(nodes)
    lower, diagonal, upper = [0.0] * count, [0.0] * count, [0.0] * count
    right = [0.0] * count
    for index, (position, sink, siemens, strap) in enumerate(nodes):
        diagonal[index] += siemens
        right[index] += sink + siemens * strap
        if index + 1 < count:
            link = 1.0 / ((nodes[index + 1][0] - position) * ohms_per_um)
            diagonal[index] += link
            diagonal[index + 1] += link
            upper[index] -= link
            lower[index + 1] -= link
    for index in range(1, count):
        weight = lower[index] / diagonal[index - 1]
        diagonal[index] -= weight * upper[index - 1]
        right[index] -= weight * right[index - 1]
    drops = [0.0] * count
    drops[-1] = right[-1] / diagonal[-1]
    for index in range(count - 2, -1, -1):
        drops[index] = (right[index] - upper[index] * drops[index + 1]) / diagonal[index]
    return drops


def pin_feeds(instance, rows, taps, strap_mv):
    """Worst node and crossing currents of each pin of one partition instance and rail."""
    pins = {}
    for row in rows:
        pins.setdefault(row["pin"], []).append(row)
    shapes = {}
    for index, crossings in pins.items():
        first = crossings[0]
        box = (first["pin_xmin"], first["pin_ymin"], first["pin_xmax"], first["pin_ymax"])
        along = 0 if box[2] - box[0] >= box[3] - box[1] else 1
        width = min(box[2] - box[0], box[3] - box[1])
        fed = [row for row in crossings if row["x"] is not None and row["cuts"] > 0]
        shapes[index] = (box, along, width, fed, [])

    # Each point where current leaves the pin layer belongs to one pin shape
    tolerance = 5e-4
    for x, y, amperes in taps:
        home = [index for index, (box, *_rest) in shapes.items()
                if box[0] - tolerance <= x <= box[2] + tolerance
                and box[1] - tolerance <= y <= box[3] + tolerance]
        if not home:
            raise ValueError(f"{amperes * 1000:.4f} mA leaves the pin layer of {instance} at "
                             f"({x}, {y}), on no pin shape of the crossing table")
        shapes[home[0]][4].append(((x, y)[shapes[home[0]][1]], amperes))

    # Positions closer than 0.1 nm are one node
    feeds = []
    for index, (box, along, width, fed, sinks) in shapes.items():
        if not sinks:
            continue
        if not fed:
            raise ValueError(f"{instance} pin {index} at ({box[0]:g}, {box[1]:g}) draws "
                             f"{sum(value for _, value in sinks) * 1000:.3f} mA and meets no "
                             f"crossing with cuts, so it has no path from the top")
        merged = {}
        for position, amperes in sinks:
            node = merged.setdefault(round(position, 4), [0.0, 0.0, 0.0, []])
            node[0] += amperes
        for row in fed:
            node = merged.setdefault(round((row["local_x"], row["local_y"])[along], 4),
                                     [0.0, 0.0, 0.0, []])
            siemens = row["cuts"] / row["cut_ohms"]
            strap = (row["strap_layer"], row["strap_xmin"], row["strap_ymin"], row["strap_xmax"],
                     row["strap_ymax"], row["strap_ohms_per_square"])
            node[1] += siemens
            node[2] += siemens * strap_mv[strap] / 1000.0
            node[3].append(row)
        positions = sorted(merged)
        nodes = [(position, merged[position][0], merged[position][1],
                  merged[position][2] / merged[position][1] if merged[position][1] else 0.0)
                 for position in positions]
        drops = line_drops(nodes, fed[0]["pin_ohms_per_square"] / width)

        crossings = []
        for (position, _, siemens, strap), drop in zip(nodes, drops):
            for row in merged[position][3]:
                share = row["cuts"] / row["cut_ohms"] / siemens
                crossings.append({"row": row, "position": position, "drop": drop,
                                  "strap": strap, "amperes": (drop - strap) * siemens * share})
        worst = max(range(len(nodes)), key=lambda node: drops[node])
        feeding = min(crossings, key=lambda crossing: abs(crossing["position"] - nodes[worst][0]))
        point = [box[0], box[1]]
        point[along] = nodes[worst][0]
        point[1 - along] = (box[1 - along] + box[3 - along]) / 2
        feeds.append({"pin": index, "point": tuple(point), "drop": drops[worst] * 1000.0,
                      "crossing": feeding, "crossings": crossings})
    return feeds


def check_ir_crossings(paths, folder):
    limit = f"<={IR_DROP_PCT:g}%"
    tables, reason = load_crossings(folder)
    reports = {}
    for level in LEVELS:
        report, problem = load_report(paths[level])
        if problem:
            reason = reason or problem
        reports[level] = report
    partition_faults = []
    partitions = levels_drops(paths, PARTITIONS, partition_faults)
    if partition_faults:
        reason = reason or "; ".join(partition_faults)
    top_rails = sorted(item["name"][len("drop/"):]
                       for item in ((reports[TOP] or {}).get("checks", {}).get("ir") or {})
                       .get("items", []) if item.get("name", "").startswith("drop/"))
    rails = sorted(set(top_rails) | set(tables or {}))
    if reason:
        for rail in rails or ["all"]:
            verdict(f"ir_crossings/{rail}", False, "none", limit, reason)
        return

    try:
        supply_mv = report_supply_mv(reports[TOP], paths[TOP])
    except ValueError as error:
        for rail in rails:
            verdict(f"ir_crossings/{rail}", False, "none", limit, str(error))
        return
    top_folder = os.path.join(os.path.dirname(paths[TOP]), "ir")
    cached_taps = {}

    for rail in rails:
        item = f"ir_crossings/{rail}"
        rows = [row for row in (tables or {}).get(rail, []) if row["master"] in PARTITIONS]
        if not rows:
            verdict(item, False, "none", limit, f"no crossing table for {rail} in {folder}")
            continue
        instances = sorted({row["instance"] for row in rows})
        missing = sorted((set(QUADRANTS) | {CACHE}) - set(instances))
        if missing:
            verdict(item, False, "none", limit,
                    f"no crossing of {' '.join(missing)} in {folder}/{rail}.csv")
            continue
        unfed = [row for row in rows if row["x"] is not None and row["strap_is_pin"] != 1
                 and row["cuts"] > 0]
        if unfed:
            row = unfed[0]
            verdict(item, False, "none", limit,
                    f"the strap at {row['instance']} ({row['x']:g}, {row['y']:g}) is not one of "
                    f"the top's supply pins, so its drop there is not measured")
            continue

        try:
            straps = {(row["strap_layer"], row["strap_xmin"], row["strap_ymin"], row["strap_xmax"],
                       row["strap_ymax"], row["strap_ohms_per_square"])
                      for row in rows if row["x"] is not None}
            strap_mv = strap_drops_mv(os.path.join(top_folder, f"{rail}.current.csv"), straps)
            worst, lines = None, []
            for instance in instances:
                own_rows = [row for row in rows if row["instance"] == instance]
                level, terminal = own_rows[0]["master"], own_rows[0]["terminal"]
                rails_of_level, figure = partitions[level]
                own_pct = rails_of_level.get(terminal, figure)
                table = os.path.join(os.path.dirname(paths[level]), "ir", f"{terminal}.current.csv")
                key = (table, own_rows[0]["pin_layer"])
                if key not in cached_taps:
                    cached_taps[key] = pin_taps(*key)
                taps = cached_taps[key]

                # The table's current must be the partition's own power
                level_supply = report_supply_mv(reports[level], paths[level])
                power_mw = reports[level]["figures"].get("power_mw")
                if not number(power_mw) or power_mw <= 0:
                    raise ValueError(f"no power_mw figure in {paths[level]}")
                total = sum(amperes for _, _, amperes in taps)
                expected = power_mw / level_supply
                if abs(total - expected) > 0.01 * expected:
                    raise ValueError(f"{table} carries {total * 1000:.2f} mA out of its pins, not "
                                     f"the {expected * 1000:.2f} mA of {power_mw:.2f} mW")

                feeds = pin_feeds(instance, own_rows, taps, strap_mv)
                local = max(feeds, key=lambda feed: feed["drop"])
                local.update(instance=instance, level=level, own=own_pct,
                             total=local["drop"] / supply_mv * 100.0 + own_pct)
                if worst is None or local["total"] > worst["total"]:
                    worst = local
                crossings = [crossing for feed in feeds for crossing in feed["crossings"]]
                busiest = max(crossings, key=lambda crossing: crossing["amperes"])
                cuts = sorted({int(crossing["row"]["cuts"]) for crossing in crossings})
                cutless = sum(1 for row in own_rows if row["x"] is None or row["cuts"] == 0)
                lines.append(f"    {instance:<8} {total * 1000:7.2f} mA  pins {len(feeds):<3} "
                             f"crossings {len(crossings)} of {'/'.join(map(str, cuts))} cuts, "
                             f"{cutless} without  busiest {busiest['amperes'] * 1000:.3f} mA "
                             f"at ({busiest['row']['x']:.3f}, {busiest['row']['y']:.3f})  "
                             f"worst {local['total']:.3f}%")
        except ValueError as error:
            verdict(item, False, "none", limit, str(error))
            continue

        crossing = worst["crossing"]
        row = crossing["row"]
        top_mv = crossing["strap"] * 1000.0
        via_mv = crossing["drop"] * 1000.0 - top_mv
        pin_mv = worst["drop"] - crossing["drop"] * 1000.0
        verdict(item, worst["total"] <= IR_DROP_PCT, f"{worst['total']:.3f}%", limit,
                f"{worst['instance']} pin {worst['pin']} at ({worst['point'][0]:.3f}, "
                f"{worst['point'][1]:.3f}) of its own, fed at ({row['x']:.3f}, {row['y']:.3f}) by "
                f"{int(row['cuts'])} {row['cut_layer']} cuts of {row['cut_ohms']:g} ohm with "
                f"{crossing['amperes'] * 1000:.3f} mA: top {top_mv:.3f} mV, via {via_mv:.3f} mV, "
                f"pin {pin_mv:.3f} mV of {supply_mv:.1f} mV, plus {worst['level']} "
                f"{worst['own']:.3f}%")
        for line in lines:
            print(line)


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
    parser.add_argument("--crossings", required=True,
                        help="folder of ir_crossings.tcl's tables, one per rail")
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
    check_ir_crossings({level: getattr(arguments, f"{level}_report") for level in LEVELS},
                       arguments.crossings)
    check_latency(arguments.bench_report)

    failed = results.count(False)
    print(f"targets: {len(results)} items, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
