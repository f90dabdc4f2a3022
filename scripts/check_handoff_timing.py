# ============================================================================
# check_handoff_timing.py  Hand-off views' slacks against sign-off's
# ============================================================================
# Compares the endpoint slacks that one sta session read on a level's
# hand-off views with those of sign-off's session of the same mode and
# corner. Endpoints are compared one by one, since a path's startpoint can
# change between two timers where two paths to one endpoint are nearly
# equal. An endpoint belongs to a port group where its worst path starts at
# an input port or ends at an output port in either table, and to the group
# "registers" otherwise. Each group and side passes when every endpoint's
# slack lies within the tolerance of sign-off's. A missing table, an endpoint
# in one table alone, an unparsed line or a session that did not finish
# fails.

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SIDES      = {"max": "setup", "min": "hold"}
REGISTERS  = "registers"
DONE       = "HANDOFF TIMING DONE"


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
# Both tables give, for each side and endpoint, the slack in ps, the
# startpoint and whether startpoint and endpoint are ports.
def read_handoff(path):
    slacks = {}
    ended  = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if ended:
            raise ValueError(f"{path}:{number}: line after the end")
        if fields == ["end"]:
            ended = True
        elif fields[0] == "port" and len(fields) == 3:
            continue
        elif fields[0] == "slack" and len(fields) == 7 and fields[1] in SIDES and fields[4] in "01" and fields[5] in "01":
            side, end, start, start_port, end_port, slack = fields[1:]
            slacks[(side, end)] = (float(slack), start, start_port == "1", end_port == "1")
        else:
            raise ValueError(f"{path}:{number}: line not parsed: {line[:80]}")
    if not ended:
        raise ValueError(f"{path} has no end line, so the session stopped early")
    return slacks


# Sign-off's table holds rows of many kinds. Its slack rows give the slack
# in ns, and its worst rows the least slack of each side, which must be the
# least of the slack rows, so that no row was lost. Rows of other kinds are
# not read.
def read_signoff(path):
    slacks = {}
    worst  = {}
    ports  = set()
    ended  = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        kind   = fields[0]
        try:
            if kind == "slack":
                side, role, end_port, slack, end, start = fields[1:7]
                if side not in SIDES or end_port not in "01" or len(fields) != 7:
                    raise ValueError
                slacks[(side, end)] = (1000.0 * float(slack), start, None, end_port == "1")
            elif kind == "worst":
                side, slack = fields[1:3]
                if side not in SIDES or len(fields) != 3:
                    raise ValueError
                worst[side] = 1000.0 * float(slack)
            elif kind == "port":
                ports.add(fields[1])
            elif kind == "end":
                ended = True
        except (ValueError, IndexError):
            raise ValueError(f"{path}:{number}: {kind} line not parsed: {line[:80]}") from None
    if not ended:
        raise ValueError(f"{path} has no end line")
    for side in SIDES:
        listed = [slack for (row_side, _), (slack, *_) in slacks.items() if row_side == side]
        if side not in worst or not listed:
            raise ValueError(f"{path} gives no {SIDES[side]} slack")
        if abs(min(listed) - worst[side]) > 0.0005:
            raise ValueError(f"{path}: the least {SIDES[side]} slack of its rows, {min(listed):.3f} ps, "
                             f"is not its worst line's {worst[side]:.3f} ps")
    for key, (slack, start, _, end_port) in slacks.items():
        slacks[key] = (slack, start, start in ports, end_port)
    return slacks


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
def port_group(row):
    slack, start, start_port, end_port = row
    if start_port:
        return group_of(start)
    return None


def end_group(end, row):
    return group_of(end) if row[3] else None


def compare(name, handoff, signoff, tolerance):
    failed = 0

    # Endpoints of one table alone
    alone = {"hand-off": sorted(set(handoff) - set(signoff)), "sign-off": sorted(set(signoff) - set(handoff))}
    for table, keys in alone.items():
        if keys:
            side, end = keys[0]
            print(f"FAIL  {name}/endpoints  {len(keys)} endpoints only in the {table} table, first {end} ({SIDES[side]})")
            failed += 1

    groups = defaultdict(list)
    for key in sorted(set(handoff) & set(signoff)):
        side, end = key
        ours, theirs = handoff[key], signoff[key]
        group = (end_group(end, theirs) or port_group(theirs)
                 or end_group(end, ours) or port_group(ours) or REGISTERS)
        groups[(group, side)].append((end, ours[0], theirs[0]))

    for (group, side), rows in sorted(groups.items(), key=lambda item: (item[0][0] == REGISTERS, item[0])):
        worst_ours   = min(ours for _, ours, _ in rows)
        worst_theirs = min(theirs for _, _, theirs in rows)
        end, ours, theirs = max(rows, key=lambda row: abs(row[1] - row[2]))
        difference = ours - theirs
        passed = abs(difference) <= tolerance
        failed += not passed
        text = (f"{'PASS' if passed else 'FAIL'}  {name}/{group}/{SIDES[side]}  "
                f"{worst_ours:+.2f} ps against sign-off's {worst_theirs:+.2f} ps, {len(rows)} endpoints, "
                f"largest difference {difference:+.3f} ps (at most {tolerance:.3f})")
        if not passed:
            text += f" at {end}"
        print(text)
    return failed


def main():
    parser = argparse.ArgumentParser(description="Hand-off views' slacks against sign-off's")
    parser.add_argument("--name",      required=True, help="LEVEL/MODE/CORNER, which starts every line")
    parser.add_argument("--log",       required=True, help="log of the hand-off session")
    parser.add_argument("--slacks",    required=True, help="endpoint table of the hand-off session")
    parser.add_argument("--signoff",   required=True, help="sign-off's table of the same mode and corner")
    parser.add_argument("--tolerance", required=True, type=float, help="largest difference in ps")
    arguments = parser.parse_args()

    failed = 0
    try:
        log = Path(arguments.log).read_text(errors="replace").splitlines()
        for line in log:
            if line.startswith("FAIL"):
                print(line)
                failed += 1
        if not any(line.startswith(f"{DONE} ") for line in log):
            raise ValueError(f"the session of {arguments.log} did not finish")
        handoff = read_handoff(arguments.slacks)
        signoff = read_signoff(arguments.signoff)
    except (OSError, ValueError) as error:
        print(f"FAIL  {arguments.name}/tables  {error}")
        print(f"HANDOFF TIMING FAILED {arguments.name}")
        return 1

    failed += compare(arguments.name, handoff, signoff, arguments.tolerance)
    if failed:
        print(f"HANDOFF TIMING FAILED {arguments.name}, {failed} line(s)")
        return 1
    print(f"HANDOFF TIMING PASSED {arguments.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
