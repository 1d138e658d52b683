#!/usr/bin/env python3
"""Ground every coupling capacitance of a SPEF at its own net's node.

Flat timing reads each partition's SPEF under the partition's instance
(read_spef -path). OpenSTA grounds coupling capacitances at the node of the
net being read, as it does when it reads a SPEF alone, but under -path it
drops every coupling line with a node named by a partition port (about a
quarter of some partition output wires' capacitance). Written here as
ground capacitances of the net's own node, as OpenSTA grounds the rest, they
are all kept. Usage: ground_couplings.py IN.spef OUT.spef
"""
import sys


def own_node(net, nodes, first, second):
    """The node of a coupling line that lies on the net being written."""
    for node in (first, second):
        if node in nodes or node.split(":")[0] == net:
            return node
    return None


def net_sections(block):
    """Each line of a *D_NET block with the section that it lies in."""
    section = ""
    for text in block:
        if text.startswith("*CONN"):
            section = "conn"
        elif text.startswith("*CAP"):
            section = "cap"
        elif text.startswith("*RES"):
            section = "res"
        yield section, text.split(), text


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: ground_couplings.py IN.spef OUT.spef")
    source, target = sys.argv[1:]
    with open(source) as handle:
        lines = handle.read().split("\n")
    output = []
    index = 0
    grounded = 0
    count = len(lines)
    while index < count:
        line = lines[index]
        if not line.startswith("*D_NET "):
            output.append(line)
            index += 1
            continue
        net = line.split()[1]
        end = index
        while end < count and lines[end] != "*END":
            end += 1
        if end == count:
            sys.exit(f"ground_couplings: no *END after {line} in {source}")
        block = lines[index:end + 1]
        sections = list(net_sections(block))
        nodes = set()
        for section, fields, _ in sections:
            if section == "conn" and fields and fields[0] in ("*P", "*I"):
                nodes.add(fields[1])
            elif section == "cap" and len(fields) == 3:
                nodes.add(fields[1])
            elif section == "res" and len(fields) == 4:
                nodes.update(fields[1:3])
        for section, fields, text in sections:
            if section == "cap" and len(fields) == 4:
                node = own_node(net, nodes, fields[1], fields[2])
                if node is None:
                    sys.exit(f"ground_couplings: neither node of '{text}' lies on net {net}")
                output.append(f"{fields[0]} {node} {fields[3]}")
                grounded += 1
            else:
                output.append(text)
        index = end + 1
    with open(target, "w") as handle:
        handle.write("\n".join(output))
    print(f"ground_couplings: {grounded} coupling capacitances grounded in {target}")


if __name__ == "__main__":
    main()
