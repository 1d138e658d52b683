# =============================================================================
# bench.py  Chain trace and shift testbench from a stitched netlist
# =============================================================================
import argparse
import re
import sys

TOKEN = re.compile(r"""
    (\\\S+)                                  # escaped identifier
  | ([A-Za-z_][A-Za-z0-9_$]*)                # identifier
  | (\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)  # sized constant
  | (\d+)                                    # number
  | (\S)                                     # punctuation
""", re.X)

REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
EXTRA_BITS = 64


def fail(message):
    print(f"SCAN ERROR  {message}")
    sys.exit(2)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
    found = []
    for match in TOKEN.finditer(text):
        kind = match.lastindex
        value = match.group(kind)
        found.append((kind, value))
    return found


# -----------------------------------------------------------------------------
# Cell and macro models
# -----------------------------------------------------------------------------
def read_models(paths):
    """Port directions of every module in the model files."""
    models = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//.*", " ", text)
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule",
                                 text, re.S):
            name, header, body = match.groups()
            inputs, outputs = set(), set()
            direction = None
            declarations = header if re.search(r"\b(input|output|inout)\b", header) else ""
            for item in declarations.split(","):
                words = re.findall(r"\w+", re.sub(r"\[[^\]]*\]", " ", item))
                for word in words:
                    if word in ("input", "output", "inout"):
                        direction = word
                if words and direction:
                    (inputs if direction == "input" else outputs).add(words[-1])
            for statement in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
                kind, names = statement.groups()
                names = re.sub(r"\[[^\]]*\]|\b(wire|reg|logic)\b", " ", names)
                for word in re.findall(r"\w+", names):
                    (inputs if kind == "input" else outputs).add(word)
            models[name] = (inputs, outputs)
    return models


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            stream = tokens(handle.read())
        self.widths = {}
        self.ports = {}
        self.port_order = []
        self.instances = []
        self.aliases = {}
        self.name = None
        self.parse(stream)

    def parse(self, stream):
        position = 0

        def peek(offset=0):
            index = position + offset
            return stream[index] if index < len(stream) else (0, "")

        while position < len(stream) and peek()[1] != "module":
            position += 1
        if position >= len(stream):
            fail("netlist holds no module")
        self.name = stream[position + 1][1]
        position += 2
        depth = 0
        while peek()[1] != ";" or depth:
            if peek()[1] == "(":
                depth += 1
            elif peek()[1] == ")":
                depth -= 1
            elif peek()[0] in (1, 2) and depth:
                self.port_order.append(peek()[1].lstrip("\\"))
            position += 1
        position += 1

        while position < len(stream):
            kind, word = peek()
            if word == "endmodule":
                break
            statement = []
            while position < len(stream) and peek()[1] != ";":
                statement.append(stream[position])
                position += 1
            position += 1
            if not statement:
                continue
            head = statement[0][1]
            if head in ("input", "output", "inout", "wire"):
                self.declare(statement)
            elif head == "assign":
                split = [index for index, item in enumerate(statement) if item[1] == "="][0]
                left = self.bits(statement[1:split])
                right = self.bits(statement[split + 1:])
                for target, source in zip(left, right):
                    self.aliases[target] = source
            else:
                self.instance(statement)

    def declare(self, statement):
        kind = statement[0][1]
        rest = statement[1:]
        width = 1
        if rest and rest[0][1] == "[":
            high, low = int(rest[1][1]), int(rest[3][1])
            width = (high, low)
            rest = rest[5:]
        for item_kind, word in rest:
            if item_kind in (1, 2):
                name = word if item_kind == 2 else word
                self.widths[name] = width
                if kind != "wire":
                    self.ports[name] = (kind, width)

    def bits(self, items):
        """Bit names of a net expression, most significant first."""
        found = []
        index = 0
        while index < len(items):
            kind, word = items[index]
            if word in ("{", "}", ","):
                index += 1
            elif kind == 1:
                found.append(word)
                index += 1
            elif kind == 3:
                found.append("const:" + word)
                index += 1
            elif kind == 2:
                if index + 1 < len(items) and items[index + 1][1] == "[":
                    found.append(f"{word}[{items[index + 2][1]}]")
                    index += 4
                else:
                    width = self.widths.get(word, 1)
                    if width == 1:
                        found.append(word)
                    else:
                        high, low = width
                        step = -1 if high >= low else 1
                        found.extend(f"{word}[{bit}]" for bit in range(high, low + step, step))
                    index += 1
            else:
                index += 1
        return found

    def instance(self, statement):
        master = statement[0][1]
        name = statement[1][1].lstrip("\\")
        pins = {}
        index = 2
        while index < len(statement):
            if statement[index][1] == "." and index + 1 < len(statement):
                pin = statement[index + 1][1]
                depth = 0
                start = index + 3
                end = start
                while end < len(statement):
                    word = statement[end][1]
                    if word == "(":
                        depth += 1
                    elif word == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = self.bits(statement[start:end])
                index = end + 1
            else:
                index += 1
        self.instances.append((master, name, pins))


# -----------------------------------------------------------------------------
# Chain record
# -----------------------------------------------------------------------------
def read_record(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if fields[0] == "chain":
                if len(fields) != 5:
                    fail(f"{path}: bad chain line '{line}'")
                chains.append({"index": int(fields[1]), "clock": fields[2],
                               "length": int(fields[3]), "inversions": int(fields[4]),
                               "flops": []})
            elif chains:
                chains[-1]["flops"].append(fields[0])
            else:
                fail(f"{path}: flop before the first chain line")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flops, "
                 f"its header says {chain['length']}")
    if not chains:
        fail(f"{path}: no chains")
    return chains


# -----------------------------------------------------------------------------
# Chain trace
# -----------------------------------------------------------------------------
def driver_map(netlist, models):
    drivers = {}
    for master, name, pins in netlist.instances:
        outputs = models.get(master, (set(), set()))[1]
        for pin, bits in pins.items():
            if pin in outputs:
                for bit in bits:
                    drivers[bit] = (master, name, pins, pin)
    return drivers


def trace(netlist, models, drivers, chain):
    """Walk back from scan_out to scan_in through flops, buffers and inverters."""
    start = f"scan_in[{chain['index']}]"
    net = f"scan_out[{chain['index']}]"
    flops = []
    inversions = 0
    seen = set()
    while True:
        while net in netlist.aliases:
            net = netlist.aliases[net]
        if net == start:
            return list(reversed(flops)), inversions, None
        if net not in drivers:
            return list(reversed(flops)), inversions, f"net {net} has no driver"
        master, name, pins, pin = drivers[net]
        if REPEATER.match(master):
            if INVERTER.match(master):
                inversions += 1
            inputs = [bits for key, bits in pins.items() if key in models[master][0] and bits]
            if not inputs:
                return list(reversed(flops)), inversions, f"{name} has an open input"
            net = inputs[0][0]
        elif master.startswith("SDFH") and pin == "QN":
            if name in seen:
                return list(reversed(flops)), inversions, f"loop at {name}"
            seen.add(name)
            flops.append(name)
            inversions += 1
            if not pins.get("SI"):
                return list(reversed(flops)), inversions, f"{name} has no SI"
            net = pins["SI"][0]
        else:
            return list(reversed(flops)), inversions, f"net {net} is driven by {name} ({master}/{pin})"


# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------
def bench(netlist, chains, polarity, clocks, path):
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;", ""]
    clock_ports = [port for port in netlist.port_order if port in clocks]
    for index, port in enumerate(clock_ports):
        # Clocks of other domains are offset to keep them apart
        lines.append(f"  reg {port} = 1'b0;")
        lines.append(f"  initial begin #{3 * index}; forever #5 {port} = ~{port}; end")
    lines.append("")
    connections = []
    for port in netlist.port_order:
        kind, width = netlist.ports[port]
        vector = "" if width == 1 else f"[{width[0]}:{width[1]}] "
        if port in clocks:
            pass
        elif kind == "input":
            # scan_in starts unknown, so that a chain's output turns known
            # exactly when the first driven bit arrives
            value = {"scan_en": "1'b1", "scan_mode": "1'b1", "scan_in": "'x"}.get(port, "'0")
            lines.append(f"  reg {vector}{port} = {value};")
        else:
            lines.append(f"  wire {vector}{port};")
        connections.append(f"    .{port}({port})")
    lines.append("")
    lines.append(f"  {netlist.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    longest = max(chain["length"] for chain in chains)
    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        clock = chain["clock"]
        cycles = length + EXTRA_BITS
        seed = (0x2545F491 * (index + 1)) & 0xFFFFFFFF or 1
        lines += [
            f"  // Chain {index}, {length} flops on {clock}",
            f"  reg [31:0] lfsr_{index} = 32'h{seed:08x};",
            f"  reg sent_{index} [0:{cycles}];",
            f"  integer cycle_{index} = 0;",
            f"  integer compared_{index} = 0;",
            f"  integer wrong_{index} = 0;",
            f"  integer unknown_{index} = 0;",
            f"  integer known_{index} = -1;",
            f"  integer first_wrong_{index} = -1;",
            f"  reg done_{index} = 1'b0;",
            f"  always @(negedge {clock}) if (!done_{index}) begin",
            f"    if (known_{index} < 0 && (scan_out[{index}] === 1'b0 || scan_out[{index}] === 1'b1))",
            f"      known_{index} = cycle_{index};",
            f"    if (cycle_{index} >= {length}) begin",
            f"      compared_{index} = compared_{index} + 1;",
            f"      if (scan_out[{index}] !== 1'b0 && scan_out[{index}] !== 1'b1)",
            f"        unknown_{index} = unknown_{index} + 1;",
            f"      else if (scan_out[{index}] !== (sent_{index}[cycle_{index} - {length}] ^ 1'b{polarity[index]})) begin",
            f"        wrong_{index} = wrong_{index} + 1;",
            f"        if (first_wrong_{index} < 0) first_wrong_{index} = cycle_{index};",
            f"      end",
            f"    end",
            f"    if (cycle_{index} == {cycles})",
            f"      done_{index} = 1'b1;",
            f"    else begin",
            f"      sent_{index}[cycle_{index}] = lfsr_{index}[0];",
            f"      scan_in[{index}] = lfsr_{index}[0];",
            f"      lfsr_{index} = {{1'b0, lfsr_{index}[31:1]}} ^ (lfsr_{index}[0] ? 32'h80200003 : 32'h0);",
            f"    end",
            f"    cycle_{index} = cycle_{index} + 1;",
            f"  end",
            "",
        ]

    done = " && ".join(f"done_{chain['index']}" for chain in chains)
    lines += [
        "  // Report",
        "  initial begin",
        "    fork : run",
        f"      wait ({done}) disable run;",
        f"      begin #{(longest + EXTRA_BITS + 20) * 10}; $display(\"SCAN TIMEOUT\"); disable run; end",
        "    join",
    ]
    for chain in chains:
        index = chain["index"]
        lines.append(
            f'    $display("SCAN chain %0d clock %0s length {chain["length"]} polarity {polarity[index]} '
            f'expected {EXTRA_BITS + 1} compared %0d wrong %0d unknown %0d first_known %0d first_wrong %0d", '
            f'{index}, "{chain["clock"]}", compared_{index}, wrong_{index}, unknown_{index}, '
            f'known_{index}, first_wrong_{index});')
    lines += ['    $display("SCAN END");', "    $finish;", "  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# -----------------------------------------------------------------------------
# Black boxes for partitions without a model
# -----------------------------------------------------------------------------
def black_boxes(netlist, models, path):
    shapes = {}
    for master, name, pins in netlist.instances:
        if master in models:
            continue
        if pins and "_ASAP7_75t_" in master:
            fail(f"no model of the cell {master} ({name})")
        ports = shapes.setdefault(master, {})
        for pin, bits in pins.items():
            ports[pin] = max(ports.get(pin, 0), len(bits))
    with open(path, "w") as handle:
        for master, ports in sorted(shapes.items()):
            handle.write(f"module {master} ({', '.join(ports)});\n")
            for pin, width in ports.items():
                vector = "" if width == 1 else f"[{width - 1}:0] "
                handle.write(f"  input {vector}{pin};\n")
            handle.write("endmodule\n\n")
    return sorted(shapes.items())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--boxes", required=True)
    arguments = parser.parse_args()

    models = read_models(arguments.models)
    netlist = Netlist(arguments.netlist)
    chains = read_record(arguments.chains)
    boxed = black_boxes(netlist, models, arguments.boxes)
    for master, ports in boxed:
        if ports:
            print(f"SCAN BOX  {master} has no model and is simulated as an empty box")

    drivers = driver_map(netlist, models)
    polarity = {}
    clocks = set()
    for chain in chains:
        index = chain["index"]
        if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
            fail(f"netlist {netlist.name} has no scan_in and scan_out ports")
        if chain["clock"] not in netlist.ports:
            fail(f"chain {index} is on {chain['clock']}, which is no port of {netlist.name}")
        clocks.add(chain["clock"])
        flops, inversions, fault = trace(netlist, models, drivers, chain)
        # The polarity comes from the netlist where the chain can be walked,
        # and from the record where it cannot.
        parity = (inversions if fault is None else chain["inversions"]) % 2
        polarity[index] = parity
        if fault is None and flops == chain["flops"] and inversions == chain["inversions"]:
            verdict = "matches the record"
        elif fault is None and flops == chain["flops"]:
            verdict = f"has {inversions} inversions, the record {chain['inversions']}"
        elif fault is None:
            verdict = f"holds {len(flops)} flops, not the {chain['length']} of the record"
        else:
            verdict = f"breaks after {len(flops)} flops from scan_out: {fault}"
        state = "PASS" if verdict == "matches the record" else "FAIL"
        print(f"SCAN TRACE chain {index} {state} netlist {verdict}")
    bench(netlist, chains, polarity, clocks | {"clk", "pclk"} & set(netlist.ports), arguments.bench)


if __name__ == "__main__":
    main()
