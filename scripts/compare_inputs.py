#!/usr/bin/env python3
# =============================================================================
# compare_inputs.py  View-based timing against flat timing at the inputs
# =============================================================================
# Reads the tables of make measure-inputs from its flat folder and its views
# folder: the top's input groups by input transition (input_transition.tcl)
# and the partitions' input pins inside the top (partition_pins.tcl). A
# view is optimistic where its slack is larger than the flat slack at the
# same edge. Each group's largest optimism and largest pessimism is printed,
# and an item fails where the optimism exceeds the bound.
#
#   compare_inputs.py FLAT_DIR VIEWS_DIR [--bound PS] [--corners slow fast]
import argparse
import csv
import re
import sys
from pathlib import Path


def transition_table(path):
    """{(group, check): {column: slack}} of an input_transition report."""
    rows = {}
    lines = path.read_text().splitlines()
    header = None
    for line in lines:
        fields = line.split()
        if fields[:2] == ["group", "check"]:
            header = fields[2:]
            continue
        if header is None or len(fields) != len(header) + 2:
            continue
        group, check = fields[:2]
        rows[(group, check)] = {column: (None if value == "-" else float(value))
                                for column, value in zip(header, fields[2:])}
    if not rows:
        raise ValueError(f"no rows in {path}")
    return rows


def pin_table(path):
    """{pin: (direction, setup, hold)} of a partition_pins table."""
    pins = {}
    with path.open() as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            pins[row["pin"]] = (row["direction"],) + tuple(
                None if row[key] == "-" else float(row[key]) for key in ("setup_ps", "hold_ps"))
    if not pins:
        raise ValueError(f"no pins in {path}")
    return pins


def pin_group(pin, direction):
    """Partition kind, direction and port name without bit index:
    u_quad2/disp_warp[1] -> quadrant/in/disp_warp."""
    instance, port = pin.split("/", 1)
    kind = "l1_cache" if instance == "u_l1" else "quadrant"
    name = re.sub(r"\[\d+\]$", "", port)
    return f"{kind}/{'in' if direction == 'input' else 'out'}/{name}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flat")
    parser.add_argument("views")
    parser.add_argument("--bound", type=float, default=5.0)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    arguments = parser.parse_args()
    flat_dir, views_dir = Path(arguments.flat), Path(arguments.views)
    failures = 0

    def verdict(item, optimism, pessimism, detail):
        nonlocal failures
        ok = optimism <= arguments.bound
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} {item:<40} optimistic {optimism:7.1f} ps "
              f"(<= {arguments.bound:.1f}), pessimistic {pessimism:7.1f} ps  {detail}")

    for corner in arguments.corners:
        # Top inputs by transition at the port
        flat = transition_table(flat_dir / f"input_transition_{corner}.rpt")
        views = transition_table(views_dir / f"input_transition_{corner}.rpt")
        if flat.keys() != views.keys():
            raise ValueError(f"input groups differ at {corner}: {sorted(flat)} {sorted(views)}")
        for (group, check), columns in sorted(flat.items()):
            worst_optimism, worst_pessimism, where = float("-inf"), 0.0, ""
            for column, flat_slack in columns.items():
                view_slack = views[(group, check)][column]
                if flat_slack is None or view_slack is None:
                    raise ValueError(f"{group} {check} {column} at {corner}: no path in one session")
                difference = view_slack - flat_slack
                if difference > worst_optimism:
                    worst_optimism, where = difference, column
                worst_pessimism = max(worst_pessimism, -difference)
            verdict(f"inputs/{corner}/{group}/{check}", worst_optimism, worst_pessimism,
                    f"worst at {where}")

        # Partition pins inside the top
        flat_pins = pin_table(flat_dir / f"partition_pins_{corner}.tsv")
        view_pins = pin_table(views_dir / f"partition_pins_{corner}.tsv")
        missing = sorted(set(view_pins) - set(flat_pins))
        if missing:
            raise ValueError(f"pins timed on the views but not flat at {corner}: {missing[:5]}")
        groups = {}
        for pin, (direction, *view_slacks) in view_pins.items():
            for index, check in enumerate(("setup", "hold")):
                view_slack, flat_slack = view_slacks[index], flat_pins[pin][index + 1]
                if view_slack is None:
                    continue
                if flat_slack is None:
                    raise ValueError(f"{pin} {check} at {corner}: constrained on the view only")
                entry = groups.setdefault((pin_group(pin, direction), check),
                                          [float("-inf"), 0.0, "", 0])
                difference = view_slack - flat_slack
                if difference > entry[0]:
                    entry[0], entry[2] = difference, pin
                entry[1] = max(entry[1], -difference)
                entry[3] += 1
        for (group, check), (optimism, pessimism, pin, count) in sorted(groups.items()):
            verdict(f"pins/{corner}/{group}/{check}", optimism, pessimism,
                    f"{count} pins, worst at {pin}")

    print(f"compare_inputs: {failures} items over the bound")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        # A table that can't be read fails the comparison.
        print(f"FAIL compare_inputs: {error}")
        sys.exit(1)
