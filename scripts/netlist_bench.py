# ============================================================================
# netlist_bench.py  Harness of a gate-level bench from a netlist
# ============================================================================
# Writes the include file that a netlist bench of tb/ reads: the design's
# instance with every other input tied low, and the table that the bench
# checks. Any input that can't be read or traced ends the run with exit 1.

import argparse
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
# Reads the structural Verilog that the layout flow writes: port and wire
# declarations and instances with named connections. Nets are named as
# written, escaped names without their backslash, bus bits as name[index].
TOKEN = re.compile(r"\\(\S+)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|(\S)")
DIRECTIONS = {"input", "output", "inout"}
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


class Module:
    def __init__(self, name):
        self.name      = name
        self.ports     = {}
        self.instances = []
        self.loads     = {}


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, constant, name, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif constant is not None:
            yield ("constant", constant)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ("symbol", ";"):
            yield statement
            statement = []
        elif token == ("name", "endmodule"):
            yield statement + [token]
            statement = []
        else:
            statement.append(token)


def read_range(items, position):
    if position < len(items) and items[position] == ("symbol", "["):
        high = int(items[position + 1][1])
        low  = int(items[position + 3][1])
        return (high, low), position + 5
    return None, position


def read_net(items, position):
    kind, value = items[position]
    if kind == "constant":
        return [None], position + 1
    if kind != "name":
        raise ValueError(f"unexpected {value!r} in a connection")
    position += 1
    if position < len(items) and items[position] == ("symbol", "["):
        value = f"{value}[{items[position + 1][1]}]"
        position += 3
    return [value], position


def read_expression(items, position):
    if items[position] == ("symbol", ")"):
        return [], position
    if items[position] == ("symbol", "{"):
        nets = []
        position += 1
        while items[position] != ("symbol", "}"):
            if items[position] == ("symbol", ","):
                position += 1
                continue
            found, position = read_net(items, position)
            nets.extend(found)
        return nets, position + 1
    return read_net(items, position)


def read_netlist(path, modules):
    text = Path(path).read_text()
    module = None
    for statement in statements(text):
        if not statement:
            continue
        head = statement[0][1]
        if head == "module":
            module = Module(statement[1][1])
            modules[module.name] = module
        elif module is None:
            continue
        elif head == "endmodule":
            module = None
        elif head in DIRECTIONS:
            span, position = read_range(statement, 1)
            for kind, value in statement[position:]:
                if kind == "name":
                    module.ports[value] = (head, span)
        elif head == "assign":
            raise ValueError(f"{path}: assign statements are not read")
        elif head == "wire":
            continue
        elif len(statement) > 2 and statement[2] == ("symbol", "("):
            cell, name = head, statement[1][1]
            connections = {}
            position = 3
            while statement[position] != ("symbol", ")"):
                if statement[position] == ("symbol", "."):
                    pin = statement[position + 1][1]
                    nets, position = read_expression(statement, position + 3)
                    connections[pin] = nets
                    position += 1
                else:
                    position += 1
            module.instances.append((cell, name, connections))
    return modules


# Bus pins are connected most significant bit first.
def pin_bits(modules, cell, pin, nets):
    if cell in modules and pin in modules[cell].ports:
        span = modules[cell].ports[pin][1]
        if span is not None:
            high, low = span
            step = -1 if high >= low else 1
            bits = list(range(high, low + step, step))
            if len(bits) != len(nets):
                raise ValueError(f"{cell}.{pin} has {len(bits)} bits and {len(nets)} nets")
            return [(f"{pin}[{bit}]", net) for bit, net in zip(bits, nets)]
    return [(pin, net) for net in nets]


def index_loads(modules, module):
    for cell, name, connections in module.instances:
        for pin, nets in connections.items():
            for bit_pin, net in pin_bits(modules, cell, pin, nets):
                if net is None:
                    continue
                if cell in modules:
                    if modules[cell].ports[pin][0] != "input":
                        continue
                elif bit_pin in CELL_OUTPUTS:
                    continue
                module.loads.setdefault(net, []).append((cell, name, bit_pin, connections))


def port_bits(module, port):
    direction, span = module.ports[port]
    if span is None:
        return [port]
    high, low = span
    step = -1 if high >= low else 1
    return [f"{port}[{bit}]" for bit in range(high, low + step, step)]


def output_net(modules, cell, connections, pin):
    port = pin.split("[")[0]
    return dict(pin_bits(modules, cell, port, connections.get(port, []))).get(pin)


# ----------------------------------------------------------------------------
# Chain tracer
# ----------------------------------------------------------------------------
# From a scan input the walk follows SI to QN through scan flops, A to Y
# through buffers and inverters, and from a partition's scan_in pin to its
# scan_out pin through the partition's own netlist. Branches into
# functional logic end by themselves, and exactly one chain target may be
# reached from each net.
class Trace:
    def __init__(self):
        self.flops      = 0
        self.inversions = 0
        self.blocks     = []


def next_targets(modules, module, net):
    targets = []
    pending = [(net, 0)]
    seen    = set()
    while pending:
        net, inverted = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out(\[\d+\])?", net) and module.ports.get("scan_out", ("",))[0] == "output":
            targets.append(("port", net, inverted, None))
        for cell, name, pin, connections in module.loads.get(net, []):
            if cell in modules:
                if pin.startswith("scan_in["):
                    targets.append(("block", (cell, name, pin, connections), inverted, None))
            elif cell.startswith("SDFH") and pin == "SI":
                targets.append(("flop", name, inverted, connections))
            elif re.match(r"(BUF|HB)", cell) and pin == "A":
                pending.append((output_net(modules, cell, connections, "Y"), inverted))
            elif cell.startswith("INV") and pin == "A":
                pending.append((output_net(modules, cell, connections, "Y"), inverted ^ 1))
    return targets


def trace_chain(modules, module, start, memo):
    trace = Trace()
    net   = start
    steps = 0
    while True:
        targets = next_targets(modules, module, net)
        if len(targets) != 1:
            raise ValueError(f"{module.name}: the chain from {start} reaches {len(targets)} "
                             f"scan pins after {trace.flops} flops")
        kind, target, inverted, connections = targets[0]
        trace.inversions += inverted
        if kind == "port":
            return target, trace
        if kind == "flop":
            trace.flops      += 1
            trace.inversions += 1
            net = connections["QN"][0]
        else:
            cell, name, pin, block_connections = target
            inner = modules[cell]
            if (cell, pin) not in memo:
                memo[(cell, pin)] = trace_chain(modules, inner, pin, memo)
            end, inner_trace = memo[(cell, pin)]
            trace.flops      += inner_trace.flops
            trace.inversions += inner_trace.inversions
            trace.blocks.append((cell, int(pin[8:-1]), int(end[9:-1])))
            net = output_net(modules, cell, block_connections, end)
        steps += 1
        if net is None:
            raise ValueError(f"{module.name}: the chain from {start} ends on an open pin")
        if steps > 100000:
            raise ValueError(f"{module.name}: the chain from {start} closes on itself")


# ----------------------------------------------------------------------------
# Chain files
# ----------------------------------------------------------------------------
# One row a flop: chain, scan_in, scan_out, position, inversions, flop.
def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        if not line or line.startswith("#") or line.startswith("chain\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 6 or not fields[0].isdigit():
            raise ValueError(f"{path}: unreadable line {line!r}")
        chain = chains.setdefault(int(fields[0]), {"scan_in": fields[1], "scan_out": fields[2], "flops": 0})
        chain["flops"] += 1
    if not chains:
        raise ValueError(f"{path}: no chains")
    return chains


# ----------------------------------------------------------------------------
# Harness
# ----------------------------------------------------------------------------
def instance_text(top, driven):
    lines = [f"  {top.name} dut ("]
    connections = []
    for port, (direction, span) in top.ports.items():
        if port in driven:
            connections.append(f"    .{port:<12} ({driven[port]})")
        elif direction == "input":
            connections.append(f"    .{port:<12} ('0)")
        else:
            connections.append(f"    .{port:<12} ({port})")
    lines.append(",\n".join(connections))
    lines.append("  );")
    return "\n".join(lines)


def output_wires(top, driven):
    lines = []
    for port, (direction, span) in top.ports.items():
        if direction == "output" and port not in driven:
            width = f"[{span[0]}:{span[1]}] " if span else ""
            lines.append(f"  wire {width}{port};")
    return "\n".join(lines)


def header(arguments):
    sources = " ".join(str(path) for path in arguments.netlist)
    return ("// Written by scripts/netlist_bench.py from " + sources + ".\n"
            "// Generated for one run and not to be edited.\n")


def scan_harness(arguments, modules, top):
    memo   = {}
    chains = read_chains(arguments.chains)
    block_chains = {}
    for block_file in arguments.block_chains:
        name, path = block_file.split("=", 1)
        block_chains[name] = read_chains(path)

    rows = []
    for bit in port_bits(top, "scan_in"):
        index = int(bit[8:-1])
        end, trace = trace_chain(modules, top, bit, memo)
        length = 0
        if index in chains:
            if chains[index]["scan_in"] != bit or chains[index]["scan_out"] != end:
                raise ValueError(f"{bit} reaches {end}, the chain file gives "
                                 f"{chains[index]['scan_in']} to {chains[index]['scan_out']}")
            length = chains[index]["flops"]
        for cell, inner, inner_end in trace.blocks:
            if cell not in block_chains or inner not in block_chains[cell]:
                raise ValueError(f"{bit} passes chain {inner} of {cell}, which no chain file lists")
            length += block_chains[cell][inner]["flops"]
        if length == 0:
            raise ValueError(f"{bit} is in no chain file")
        rows.append((index, int(end[9:-1]), length, trace.inversions % 2, trace.flops))

    width = len(port_bits(top, "scan_in"))
    text  = [header(arguments)]
    text.append(f"  localparam int CHAINS  = {len(rows)};")
    text.append(f"  localparam int LONGEST = {max(row[2] for row in rows)};")
    text.append("")
    text.append("  // Chain table: scan_in bit, scan_out bit, length from the chain files,")
    text.append("  // inversion and flops from the netlist")
    for name, column in (("SCAN_INPUT", 0), ("SCAN_OUTPUT", 1), ("LENGTH", 2), ("INVERTED", 3), ("TRACED", 4)):
        values = ", ".join(str(row[column]) for row in rows)
        text.append(f"  localparam int {name:<11} [CHAINS] = '{{{values}}};")
    text.append("")
    text.append(f"  logic [{width - 1}:0] scan_in;")
    text.append(output_wires(top, {"scan_in": "scan_in"}))
    text.append("")
    driven = {port: port for port in ("clk", "rst_n", "scan_en", "test_mode", "scan_in")}
    text.append(instance_text(top, driven))
    return "\n".join(text) + "\n"


# A control list entry names a port, a bit, or port[first::step] for every
# step-th bit from first up.
def control_bits(top, entry):
    match = re.fullmatch(r"(\w+)(?:\[(\d+)(::(\d+))?\])?", entry)
    if not match or match.group(1) not in top.ports:
        raise ValueError(f"{top.name} has no output {entry}")
    port, first, _, step = match.groups()
    direction, span = top.ports[port]
    if direction != "output":
        raise ValueError(f"{entry} is not an output of {top.name}")
    if first is None:
        return [f"{port}[{bit}]" for bit in range(span[1], span[0] + 1)] if span else [port]
    if step is None:
        return [f"{port}[{first}]"]
    return [f"{port}[{bit}]" for bit in range(int(first), span[0] + 1, int(step))]


def reset_harness(arguments, modules, top):
    controls = [bit for entry in arguments.controls for bit in control_bits(top, entry)]
    if not controls:
        raise ValueError("no control outputs given")
    text = [header(arguments)]
    text.append(f"  localparam int CONTROLS = {len(controls)};")
    names = ", ".join(f'"{bit}"' for bit in controls)
    text.append(f"  localparam string CONTROL_NAME [CONTROLS] = '{{{names}}};")
    text.append("")
    text.append(output_wires(top, {}))
    text.append("  wire [CONTROLS-1:0] control;")
    for position, bit in enumerate(controls):
        text.append(f"  assign control[{position}] = {bit};")
    text.append("")
    driven = {port: port for port in ("clk", "rst_n")}
    text.append(instance_text(top, driven))
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Harness of a gate-level bench")
    parser.add_argument("bench", choices=["scan", "reset"])
    parser.add_argument("--netlist", nargs="+", required=True, help="netlists, the design's own first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", help="the level's chain file")
    parser.add_argument("--block-chains", nargs="*", default=[], help="MODULE=FILE of each partition")
    parser.add_argument("--controls", nargs="*", default=[], help="outputs that reset must make known")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        modules = {}
        for path in arguments.netlist:
            read_netlist(path, modules)
        if arguments.top not in modules:
            raise ValueError(f"no module {arguments.top} in {arguments.netlist[0]}")
        for module in modules.values():
            index_loads(modules, module)
        top = modules[arguments.top]
        if arguments.bench == "scan":
            if not arguments.chains:
                raise ValueError("the scan bench needs --chains")
            text = scan_harness(arguments, modules, top)
        else:
            text = reset_harness(arguments, modules, top)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"netlist_bench: {error}", file=sys.stderr)
        return 1

    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
