# ============================================================================
# netlist_edit.py  Faulty copy of a netlist or chain file
# ============================================================================
# Applies the edits of a case file in tests/cases to a copy of a build's
# netlist and chain file, so that a check can be seen to fail on it. An
# edit that finds nothing to change ends the run with exit 1, since the
# copy would then be no fault at all.
#
# Edit lines:
#   connect INSTANCE PIN NET    the pin takes NET, a constant, or @PIN for
#                               the net on another pin of the same instance
#   drop INSTANCE               the flop's row leaves the chain file

import argparse
import re
import sys
from pathlib import Path


def instance_pattern(name):
    escaped = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name
    return re.compile(r"^\s*\S+\s+" + re.escape(escaped) + r"\s*\((.*?)\);", re.S | re.M)


def connect(text, instance, pin, net):
    match = instance_pattern(instance).search(text)
    if not match:
        raise ValueError(f"no instance {instance}")
    body = match.group(1)
    if net.startswith("@"):
        source = re.search(r"\." + re.escape(net[1:]) + r"\(([^()]*)\)", body)
        if not source:
            raise ValueError(f"{instance} has no pin {net[1:]}")
        net = source.group(1)
    changed, count = re.subn(r"\." + re.escape(pin) + r"\([^()]*\)", f".{pin}({net})", body)
    if count != 1:
        raise ValueError(f"{instance} has no pin {pin}")
    return text[:match.start(1)] + changed + text[match.end(1):]


def drop(lines, instance):
    kept = [line for line in lines if line.split("\t")[-1] != instance]
    if len(kept) == len(lines):
        raise ValueError(f"no chain row for {instance}")
    return kept


def main():
    parser = argparse.ArgumentParser(description="Faulty copy of a netlist or chain file")
    parser.add_argument("edits")
    parser.add_argument("--netlist", nargs=2, metavar=("SOURCE", "COPY"), required=True)
    parser.add_argument("--chains", nargs=2, metavar=("SOURCE", "COPY"), required=True)
    arguments = parser.parse_args()

    try:
        netlist = Path(arguments.netlist[0]).read_text()
        chains  = Path(arguments.chains[0]).read_text().splitlines()
        edits   = 0
        for line in Path(arguments.edits).read_text().splitlines():
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "connect" and len(words) == 4:
                netlist = connect(netlist, *words[1:])
            elif words[0] == "drop" and len(words) == 2:
                chains = drop(chains, words[1])
            else:
                raise ValueError(f"unreadable edit {line!r}")
            edits += 1
        if edits == 0:
            raise ValueError(f"{arguments.edits} holds no edit")
    except (OSError, ValueError) as error:
        print(f"netlist_edit: {error}", file=sys.stderr)
        return 1

    Path(arguments.netlist[1]).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.netlist[1]).write_text(netlist)
    Path(arguments.chains[1]).write_text("\n".join(chains) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
