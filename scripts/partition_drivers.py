# ============================================================================
# partition_drivers.py  Drivers of the partitions' inputs in a netlist
# ============================================================================
# Lists, for a top's netlist, the cell or port that drives each partition
# input pin which the ECO sizes for, and the partition pins that each
# driver reaches. Pin directions come from the LEF files. A net with no
# driver, or a connection that is not parsed, ends the run with exit 1.

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# The partition inputs whose drivers the top's ECO sizes
ECO_INPUTS = ("req", "rst_n", "cfg_valid", "cfg_table", "cfg_address", "cfg_data")

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(?:\s*\[\d+\])?"
INSTANCE   = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)


# ----------------------------------------------------------------------------
# Pin directions
# ----------------------------------------------------------------------------
def read_directions(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = None
        pin   = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1]
            elif len(words) == 2 and words[0] == "END" and words[1] == pin:
                pin = None
            elif len(words) == 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return directions


def bus_widths(directions, macro):
    widths = {}
    for (name, pin) in directions:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if name == macro and match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)
    return widths


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def net_name(text):
    text = text.strip()
    if not re.fullmatch(IDENTIFIER, text):
        raise ValueError(f"connection {text!r} is not parsed")
    return re.sub(r"\s+\[", "[", text)


def connections(body, widths):
    pins = {}
    for pin, value in CONNECTION.findall(body):
        if value.startswith("{"):
            nets = [net_name(part) for part in value[1:-1].split(",")]
            if len(nets) != widths.get(pin, -1):
                raise ValueError(f"{pin} joins {len(nets)} nets to {widths.get(pin)} bits")
            for index, net in enumerate(reversed(nets)):
                pins[f"{pin}[{index}]"] = net
        elif value:
            pins[pin] = net_name(value)
    return pins


def main():
    parser = argparse.ArgumentParser(description="Drivers of the partitions' inputs")
    parser.add_argument("--netlist",   required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--lef",       required=True, nargs="+")
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    widths     = bus_widths(directions, arguments.partition)
    text       = Path(arguments.netlist).read_text()
    top_inputs = set(re.findall(r"^\s*input\s+(?:\[\d+:\d+\]\s+)?(\S+);", text, re.M))

    drivers = {}
    loads   = defaultdict(list)
    for master, instance, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        for pin, net in connections(body, widths if master == arguments.partition else {}).items():
            direction = directions.get((master, pin))
            if direction is None:
                raise ValueError(f"{master} has no pin {pin} in the LEF files")
            if direction == "OUTPUT":
                drivers[net] = f"{instance.strip()}/{pin} {master}"
            elif master == arguments.partition and pin.split("[")[0] in ECO_INPUTS:
                loads[net].append(f"{instance.strip()}/{pin}")

    reach = defaultdict(list)
    for net, pins in loads.items():
        driver = drivers.get(net) or (f"port {net}" if net.split("[")[0] in top_inputs else None)
        if driver is None:
            raise ValueError(f"net {net} of {pins[0]} has no driver")
        reach[driver].extend(pins)

    shared = {driver: pins for driver, pins in reach.items() if len(pins) > 1}
    for driver in sorted(reach):
        print(f"DRIVER  {driver:60s}  {len(reach[driver])} pins  {' '.join(sorted(reach[driver]))}")
    print(f"DRIVERS {len(reach)} for {sum(len(pins) for pins in loads.values())} partition input pins, "
          f"{len(shared)} of them drive more than one")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ValueError as error:
        print(f"FAIL  drivers  {error}")
        sys.exit(1)
