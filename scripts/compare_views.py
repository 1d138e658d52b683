#!/usr/bin/env python3
# =============================================================================
# compare_views.py  Arcs of two timing views compared by type
# =============================================================================
import re
import sys
from collections import defaultdict

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def groups(text, start=0, end=None):
    """(kind, name, body start, body end) of each group directly inside text[start:end]."""
    end = len(text) if end is None else end
    found = []
    position = start
    pattern = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{')
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return found
        depth = 1
        index = match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        found.append((match.group(1), match.group(2).strip('" '), match.end(), index - 1))
        position = index


def arcs(path):
    text = open(path).read()
    result = {}
    libraries = groups(text)
    if len(libraries) != 1 or libraries[0][0] != "library":
        sys.exit(f"compare_views: {path} holds no single library group")
    _, _, library_start, library_end = libraries[0]
    for kind, name, start, end in groups(text, library_start, library_end):
        if kind != "cell":
            continue
        # Each pin of the cell, the pins of its buses included, with the
        # timing groups directly inside it
        pins = []
        for group in groups(text, start, end):
            if group[0] == "pin":
                pins.append(group)
            elif group[0] == "bus":
                pins += [inner for inner in groups(text, group[2], group[3]) if inner[0] == "pin"]
        for _, pin, pin_start, pin_end in pins:
            inner = groups(text, pin_start, pin_end)
            for timing in (group for group in inner if group[0] == "timing"):
                body = text[timing[2]:timing[3]]
                # Clock tree path arcs of the clock pin have no related pin
                related_match = re.search(r'related_pin\s*:\s*"?([^";]+)', body)
                related = related_match.group(1) if related_match else ""
                kind_match = re.search(r'timing_type\s*:\s*"?(\w+)', body)
                timing_type = kind_match.group(1) if kind_match else "combinational"
                for table, _, table_start, table_end in groups(text, timing[2], timing[3]):
                    if table not in TABLES:
                        continue
                    values = re.search(r'values\s*\(([^;]*)\)\s*;', text[table_start:table_end])
                    numbers = [float(value) for value in re.findall(r'-?[\d.]+(?:e-?\d+)?', values.group(1))]
                    result[(pin, related, timing_type, table)] = numbers
    return result


if len(sys.argv) != 3:
    sys.exit("usage: compare_views.py FIRST.lib SECOND.lib")
first, second = arcs(sys.argv[1]), arcs(sys.argv[2])
if set(first) != set(second):
    sys.exit(f"compare_views: the views have different arcs ({len(first)} and {len(second)})")
if not first:
    sys.exit("compare_views: no arcs read")
# A scalar constraint against a table of the second view is compared with
# the table's first entry (ideal edges) and, as a row of its own, with every
# entry of the table.
by_type = defaultdict(list)
for key, values in first.items():
    differences = [later - earlier for earlier, later in zip(values, second[key])]
    by_type[(key[2], key[3])].extend(differences)
    if len(values) == 1 and len(second[key]) > 1:
        by_type[(key[2], key[3] + " (table)")].extend(later - values[0] for later in second[key])
print(f"{'timing type':24} {'table':24} {'values':>7} {'second - first (ps), min, max':>30}")
for (timing_type, table), differences in sorted(by_type.items()):
    print(f"{timing_type:24} {table:24} {len(differences):7} "
          f"{min(differences):13.2f} {max(differences):13.2f}")
