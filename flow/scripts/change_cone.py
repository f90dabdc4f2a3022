# ============================================================================
# change_cone.py  Fan-in cones of changed registers, for the layout
# ============================================================================
"""Writes the fan-in cones of the changed registers of a synthesized netlist
as a Tcl file for the functional change stage.

Each cone runs from a register's D pin back to register outputs, macro
outputs and input ports, which are its leaves. Its gates are written with
their pins and nets, and each leaf with the register, macro or port that
drives it, so that the layout can join the copied gates to the nets of the
routed design. Register names are compared without the suffix that
synthesis appends to the RTL name.
"""

import argparse
import collections
import gzip
import re
import sys

# ----------------------------------------------------------------------------
# Cell pins
# ----------------------------------------------------------------------------
def read_pin_directions(lef_paths):
    """Direction of every pin of every macro in the LEF files."""
    directions = collections.defaultdict(dict)
    for path in lef_paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lef:
            macro = pin = None
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE   = re.compile(r"^\s*([A-Za-z_]\w*)\s+(" + IDENTIFIER + r")\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(" + IDENTIFIER + r"(?:\s*\[\d+\])?)?\s*\)")
PORT       = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def plain(name):
    """A netlist identifier without its escape and trailing blank."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances, input port bits and each net's driving pin."""
    text = open(path).read()
    module = text.index("module ")
    instances = {}
    for match in INSTANCE.finditer(text, module):
        master, name, body = match.group(1), plain(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(body):
            if net:
                connections[pin] = plain(re.sub(r"\s+\[", "[", net))
        if "1'b" in body:
            raise SystemExit(f"constant connection at {name}: the cone copy expects tie cells")
        instances[name] = (master, connections)

    ports = set()
    for high, low, name in PORT.findall(text):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports.add(f"{name}[{bit}]")
        else:
            ports.add(name)
    return instances, ports


def register_name(instance):
    """The RTL name of a register instance."""
    return instance.split("$", 1)[0]


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist",   required=True)
    parser.add_argument("--lef",       nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True)
    parser.add_argument("--output",    required=True)
    arguments = parser.parse_args()

    directions = read_pin_directions(arguments.lef)
    instances, ports = read_netlist(arguments.netlist)

    drivers = {}
    for name, (master, connections) in instances.items():
        if master not in directions:
            raise SystemExit(f"no LEF for {master} of {name}")
        for pin, net in connections.items():
            direction = directions[master].get(pin)
            if direction is None:
                raise SystemExit(f"pin {pin} of {master} is not in its LEF")
            if direction == "OUTPUT":
                if net in drivers:
                    raise SystemExit(f"net {net} has two drivers")
                drivers[net] = (name, pin)

    def is_storage(master):
        return any(pin.upper() == "CLK" for pin in directions[master])

    by_register = collections.defaultdict(list)
    for name, (master, _) in instances.items():
        by_register[register_name(name)].append(name)

    targets, cells, leaves = [], {}, {}
    for register in arguments.registers:
        found = [name for name in by_register.get(register, []) if is_storage(instances[name][0])]
        if len(found) != 1:
            raise SystemExit(f"register {register} matches {len(found)} instances")
        master, connections = instances[found[0]]
        start = connections.get("D")
        if start is None:
            raise SystemExit(f"register {register} has no D pin")
        targets.append((register, "D", start))

        pending = [start]
        while pending:
            net = pending.pop()
            if net in cells or net in leaves:
                continue
            if net in ports:
                leaves[net] = ("port", net, "")
                continue
            if net not in drivers:
                raise SystemExit(f"net {net} in the cone of {register} has no driver")
            name, pin = drivers[net]
            master, connections = instances[name]
            if is_storage(master) or master.startswith(("fakeram", "lpm_")):
                kind = "register" if is_storage(master) else "macro"
                leaves[net] = (kind, register_name(name) if kind == "register" else name, pin)
                continue
            cells[net] = (name, master, connections)
            for other_pin, other_net in connections.items():
                if directions[master][other_pin] == "INPUT":
                    pending.append(other_net)

    # ------------------------------------------------------------------------
    # Tcl data
    # ------------------------------------------------------------------------
    def braced(*words):
        return "{" + " ".join("{" + word + "}" for word in words) + "}"

    with open(arguments.output, "w") as out:
        out.write(f"# Generated by flow/scripts/change_cone.py from {arguments.netlist}\n")
        out.write(f"# {len(cells)} gates, {len(leaves)} leaves, {len(targets)} registers\n\n")
        out.write("set change_targets {\n")
        for register, pin, net in targets:
            out.write(f"    {braced(register, pin, net)}\n")
        out.write("}\n\nset change_gates {\n")
        for net in sorted(cells, key=lambda n: cells[n][0]):
            name, master, connections = cells[net]
            pins = " ".join("{" + pin + "} {" + connections[pin] + "}" for pin in sorted(connections))
            out.write(f"    {{{{{name}}} {{{master}}} {{{pins}}}}}\n")
        out.write("}\n\nset change_leaves {\n")
        for net in sorted(leaves):
            kind, source, pin = leaves[net]
            out.write(f"    {braced(net, kind, source, pin)}\n")
        out.write("}\n")
    print(f"Cones of {len(targets)} registers: {len(cells)} gates, {len(leaves)} leaves")


if __name__ == "__main__":
    sys.exit(main())
