#!/usr/bin/env python3
# =============================================================================
# crossing_resets.py  Reset paths into registers that cross clock domains
# =============================================================================
"""Fail where the reset of one clock domain reaches a register whose value
crosses to the other domain, other than through a register of its own clock."""

import argparse
import json
import subprocess
import sys
from collections import deque
from pathlib import Path

# -----------------------------------------------------------------------------
# Cell kinds of the elaborated netlist
# -----------------------------------------------------------------------------
FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe",
         "$aldff", "$aldffe", "$dffsr", "$dffsre"}

# Flop pins that act without the clock
ASYNC_PINS = ("ARST", "AD", "ALOAD", "SET", "CLR")

COMBINATIONAL = {
    "$not", "$pos", "$neg", "$and", "$or", "$xor", "$xnor", "$reduce_and",
    "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$logic_not",
    "$logic_and", "$logic_or", "$shl", "$shr", "$sshl", "$sshr", "$shift",
    "$shiftx", "$lt", "$le", "$eq", "$ne", "$eqx", "$nex", "$ge", "$gt",
    "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
    "$mux", "$pmux", "$bmux", "$bwmux", "$demux", "$tribuf", "$concat",
    "$slice", "$buf",
}

# Formal and print cells, which drive nothing
NO_OUTPUT = {"$check", "$assert", "$assume", "$cover", "$print", "$live", "$fair"}


class Unreadable(Exception):
    pass


# -----------------------------------------------------------------------------
# Elaboration
# -----------------------------------------------------------------------------
def elaborate(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist = out / "netlist.json"
    netlist.unlink(missing_ok=True)

    commands = []
    if args.liberty:
        commands.append("read_liberty -lib " + " ".join(args.liberty))
    # The front end reads the RTL as synthesis does, without assertions
    blackboxes = "".join(f" --blackboxed-module {name}" for name in args.blackbox)
    commands.append(f"read_slang -D SYNTHESIS --ignore-assertions {' '.join(args.files)} "
                    f"--top {args.top}{blackboxes}")
    commands += [f"hierarchy -top {args.top}", "proc", "flatten"]
    for tie in args.tie:
        port, value = tie.split("=")
        commands.append(f"delete -port {args.top}/{port}")
        commands.append(f"connect -set {port} 1'b{value}")
    commands += ["opt_clean", "opt_expr", "opt_clean", f"write_json {netlist}"]

    log = out / "yosys.log"
    result = subprocess.run(["yosys", "-m", "slang", "-q", "-l", str(log), "-p", "; ".join(commands)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not netlist.exists():
        tail = result.stdout.strip().splitlines()[-5:]
        raise Unreadable(f"yosys failed (exit {result.returncode}), see {log}: " + " | ".join(tail))
    return json.loads(netlist.read_text())


# -----------------------------------------------------------------------------
# Netlist graph
# -----------------------------------------------------------------------------
class Netlist:
    def __init__(self, design, args):
        if args.top not in design.get("modules", {}):
            raise Unreadable(f"no module {args.top} in the elaborated design")
        module = design["modules"][args.top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.names = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append(name)

        # Drivers of each bit, and the cells that read it
        self.driver = {}
        self.readers = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.driver[bit] = ("port", name)
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in NO_OUTPUT:
                continue
            if kind not in FLOPS and kind not in COMBINATIONAL and kind not in args.blackbox:
                raise Unreadable(f"cell {name} of type {kind} is neither a flop, a gate "
                                 "nor a named black box")
            directions = cell.get("port_directions")
            if not directions:
                raise Unreadable(f"cell {name} ({kind}) has no port directions")
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions[pin] == "output":
                        if bit in self.driver:
                            raise Unreadable(f"bit {self.bit_name(bit)} has two drivers")
                        self.driver[bit] = (name, pin)
                    else:
                        self.readers.setdefault(bit, []).append((name, pin))

    def bit_name(self, bit):
        names = self.names.get(bit, [])
        public = sorted((name for name in names if not name.startswith("$")), key=len)
        return public[0] if public else (names[0] if names else f"bit {bit}")

    def register_name(self, cell):
        """The flop's own hierarchical name, which the front end keeps in the
        cell name, or that of a black box instance."""
        if cell.startswith("$driver$"):
            return cell[len("$driver$"):]
        if self.cells[cell]["type"] in FLOPS:
            return self.bit_name(self.pins(cell, ("Q",))[0])
        return cell

    def pins(self, cell, names):
        connections = self.cells[cell]["connections"]
        return [bit for pin in names if pin in connections
                for bit in connections[pin] if isinstance(bit, int)]

    def inputs(self, cell):
        directions = self.cells[cell]["port_directions"]
        return [bit for pin, bits in self.cells[cell]["connections"].items()
                if directions[pin] == "input" for bit in bits if isinstance(bit, int)]

    def outputs(self, cell):
        directions = self.cells[cell]["port_directions"]
        return [bit for pin, bits in self.cells[cell]["connections"].items()
                if directions[pin] == "output" for bit in bits if isinstance(bit, int)]

    def port_bit(self, name):
        if name not in self.ports or self.ports[name]["direction"] != "input":
            raise Unreadable(f"no input port {name}")
        bits = self.ports[name]["bits"]
        if len(bits) != 1:
            raise Unreadable(f"port {name} is {len(bits)} bits wide, not one")
        return bits[0]


# -----------------------------------------------------------------------------
# Domains
# -----------------------------------------------------------------------------
def flop_clocks(netlist, args):
    clock_ports = {}
    clocks = {}
    for name, cell in netlist.cells.items():
        if cell["type"] not in FLOPS:
            continue
        bits = netlist.pins(name, ("CLK",))
        if len(bits) != 1:
            raise Unreadable(f"flop {netlist.register_name(name)} has no single clock bit")
        source = netlist.driver.get(bits[0])
        if source is None or source[0] != "port":
            raise Unreadable(f"clock of {netlist.register_name(name)} is not a port "
                             f"({netlist.bit_name(bits[0])})")
        clocks[name] = source[1]
        clock_ports[source[1]] = clock_ports.get(source[1], 0) + 1

    # A black box counts as a register of the one clock port that it takes
    for name, cell in netlist.cells.items():
        if cell["type"] not in args.blackbox:
            continue
        taken = {netlist.driver.get(bit, ("",))[1] for bit in netlist.inputs(name)
                 if netlist.driver.get(bit, ("",))[0] == "port"} & {args.source, args.sink}
        if len(taken) != 1:
            raise Unreadable(f"black box {name} takes clocks {sorted(taken) or 'none'}, "
                             "not exactly one of the two")
        clocks[name] = taken.pop()
    return clocks, clock_ports


def crossing_registers(netlist, clocks, args):
    """Source-clock flops whose output reaches a sink-clock input through gates."""
    crossings = {}
    for name, clock in clocks.items():
        if clock != args.source or netlist.cells[name]["type"] not in FLOPS:
            continue
        seen = set()
        queue = deque(netlist.pins(name, ("Q",)))
        sinks = set()
        while queue:
            bit = queue.popleft()
            if bit in seen:
                continue
            seen.add(bit)
            for reader, pin in netlist.readers.get(bit, []):
                kind = netlist.cells[reader]["type"]
                if kind in COMBINATIONAL:
                    queue.extend(netlist.outputs(reader))
                elif clocks.get(reader) == args.sink and pin != "CLK":
                    sinks.add(reader)
        if sinks:
            crossings[name] = sorted(sinks)
    return crossings


# -----------------------------------------------------------------------------
# Reset paths
# -----------------------------------------------------------------------------
def reset_paths(netlist, clocks, register, reset_bit, clock_bits, args):
    """Walk back from every pin of the register but its clock. The walk stops
    at the sampled pins of source-clock flops and goes on through the pins of
    a flop that act at once, and through every flop of another clock."""
    start = [bit for bit in netlist.inputs(register) if bit not in clock_bits]
    parent = {bit: None for bit in start}
    queue = deque(start)
    barriers = set()
    while queue:
        bit = queue.popleft()
        source = netlist.driver.get(bit)
        if source is None:
            continue
        if source[0] == "port":
            if bit == reset_bit:
                return path_to(netlist, parent, bit), barriers
            continue
        cell = source[0]
        kind = netlist.cells[cell]["type"]
        directions = netlist.cells[cell]["port_directions"]
        if kind in FLOPS and clocks[cell] == args.source:
            barriers.add(netlist.register_name(cell))
            followed = ASYNC_PINS
        else:
            followed = [pin for pin in directions if directions[pin] == "input"]
        for pin, bits in netlist.cells[cell]["connections"].items():
            if pin not in followed:
                continue
            for next_bit in bits:
                if isinstance(next_bit, int) and next_bit not in clock_bits and next_bit not in parent:
                    parent[next_bit] = (bit, cell, pin)
                    queue.append(next_bit)
    return None, barriers


def path_to(netlist, parent, bit):
    """Steps from the reset port to the register's input, with each flop named
    by the pin through which the walk passed it."""
    steps = [netlist.bit_name(bit)]
    while parent[bit] is not None:
        bit, cell, pin = parent[bit]
        kind = netlist.cells[cell]["type"]
        if kind in FLOPS:
            steps.append(f"{netlist.register_name(cell)} ({kind} pin {pin})")
        elif kind not in COMBINATIONAL:
            steps.append(f"{cell} ({kind} pin {pin})")
        steps.append(netlist.bit_name(bit))

    # Named nets only, each once
    path = [steps[0]]
    for step in steps[1:]:
        if step.split(" (")[0] != path[-1].split(" (")[0] and not step.startswith("$"):
            path.append(step)
    return path


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--source", required=True, help="clock port of the registers checked")
    parser.add_argument("--sink", required=True, help="clock port of the other domain")
    parser.add_argument("--reset", required=True, help="reset port of the source domain")
    parser.add_argument("--tie", action="append", default=[], help="PORT=0 or PORT=1")
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    # Exit 2 for a design that cannot be judged, 1 for a failed register
    try:
        for tie in args.tie:
            if tie.count("=") != 1 or tie.split("=")[1] not in ("0", "1"):
                raise Unreadable(f"tie {tie} is not PORT=0 or PORT=1")
        netlist = Netlist(elaborate(args), args)
        reset_bit = netlist.port_bit(args.reset)
        clock_bits = {netlist.port_bit(args.source), netlist.port_bit(args.sink)}
        clocks, clock_ports = flop_clocks(netlist, args)
        for clock in (args.source, args.sink):
            if not clock_ports.get(clock):
                raise Unreadable(f"no flop is clocked by {clock}")
        crossings = crossing_registers(netlist, clocks, args)
        if not crossings:
            raise Unreadable(f"no {args.source} register reaches the {args.sink} domain")
    except (Unreadable, OSError, ValueError, KeyError) as problem:
        print(f"crossing_resets: cannot judge {args.top}: {problem}")
        print("CROSSING RESETS ERROR")
        return 2

    print(f"crossing_resets: {args.top}, flops by clock: "
          + ", ".join(f"{clock} {count}" for clock, count in sorted(clock_ports.items())))
    if args.tie:
        print(f"crossing_resets: tied {', '.join(args.tie)}")
    if args.blackbox:
        print(f"crossing_resets: black boxes {', '.join(args.blackbox)} taken as registers of their clock")
    print(f"crossing_resets: {len(crossings)} {args.source} registers reach {args.sink}")

    failures = 0
    for register in sorted(crossings, key=netlist.register_name):
        name = netlist.register_name(register)
        width = len(netlist.pins(register, ("Q",)))
        sinks = ", ".join(netlist.register_name(sink) for sink in crossings[register])
        path, barriers = reset_paths(netlist, clocks, register, reset_bit, clock_bits, args)
        print(f"  {name} ({width} bit{'s' if width > 1 else ''}) reaches {sinks}")
        if path:
            failures += 1
            print(f"FAIL  {name}: {args.reset} reaches it through no {args.source} register")
            print(f"      path: {' -> '.join(path)} -> {name}")
        else:
            through = ", ".join(sorted(barriers)) or "nothing"
            print(f"PASS  {name}: {args.reset} reaches it only through {args.source} registers "
                  f"(cone stops at {through})")

    if failures:
        print(f"CROSSING RESETS FAIL  {failures} of {len(crossings)} registers")
        return 1
    print(f"CROSSING RESETS PASS  {len(crossings)} registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
