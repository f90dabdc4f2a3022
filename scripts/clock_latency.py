# ============================================================================
# clock_latency.py  Clock latency table of the block, CSV and reST
# ============================================================================
"""Reads the flat clock report and its sink file at each corner, and writes
the insertion and skew of every group of clock sinks as CSV and as a
reStructuredText table. Every group is held to its limits. The run fails on
a missing file, group or corner, on a line that is not parsed, and on sink
counts or insertion figures that differ from the clock report."""

import argparse
import csv
import math
import re
import sys
import textwrap

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
PARTITION_GROUPS = ["flops", "outer node banks", "pin-side node banks", "result macros"]
SRAM_GROUPS      = PARTITION_GROUPS[1:]
ALL_SINKS        = "all sinks"

# Groups of the clock report that each group of the sink file falls under.
REPORT_KIND = {
    "flops":               "flops",
    "outer node banks":    "node banks",
    "pin-side node banks": "node banks",
    "result macros":       "result macros",
}

# The report's figures are rounded to 0.1 ps.
REPORT_TOLERANCE = 0.051

REPORT_ROW = re.compile(r"^(\S+)\s+(all|flops|node banks|result macros)\s+(\d+)"
                        r"\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$")
REPORT_HEAD = ("Insertion from", "Min is", "Owner")
SINK_HEADER = ["owner", "group", "early", "late", "pin"]


class Verdicts:
    def __init__(self):
        self.failed = 0

    def line(self, passed, key, text):
        print(f"{'PASS' if passed else 'FAIL'}  {key}  {text}")
        if not passed:
            self.failed += 1


def check_name(corner, owner, group):
    return f"latency/{corner}/{owner}/{group.replace(' ', '_')}"


def pipe_order(owner):
    numbers = re.findall(r"\d+", owner)
    return (int(numbers[0]) if numbers else math.inf, owner)


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_report(path, verdicts, key):
    """{(owner, kind): (sinks, min, max)} of one clock report."""
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        verdicts.line(False, key, f"the clock report can't be read: {error}")
        return None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith(REPORT_HEAD):
            continue
        match = REPORT_ROW.match(line)
        if not match:
            verdicts.line(False, key, f"{path}:{number} not parsed: {line!r}")
            continue
        owner, kind, sinks, low, _, high, _ = match.groups()
        rows[(owner, kind)] = (int(sinks), float(low), float(high))
    if not rows:
        verdicts.line(False, key, f"{path} holds no group")
    return rows


def read_sinks(path, verdicts, key):
    """{(owner, group): [(early, late), ...]} of one sink file."""
    groups = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        verdicts.line(False, key, f"the sink file can't be read: {error}")
        return None
    if not lines or lines[0].split("\t") != SINK_HEADER:
        verdicts.line(False, key, f"{path} does not start with the header {' '.join(SINK_HEADER)}")
        return None
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            owner, group, early, late, pin = fields
            arrival = (float(early), float(late))
            if not owner or not group or not pin or not all(map(math.isfinite, arrival)):
                raise ValueError
        except ValueError:
            verdicts.line(False, key, f"{path}:{number} not parsed: {line!r}")
            continue
        groups.setdefault((owner, group), []).append(arrival)
    return groups


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
def figures(arrivals):
    """Sinks, earliest early, latest late, mean midway and midway spread."""
    middles = [(early + late) / 2 for early, late in arrivals]
    return {
        "sinks":    len(arrivals),
        "earliest": min(early for early, _ in arrivals),
        "latest":   max(late for _, late in arrivals),
        "mean":     sum(middles) / len(middles),
        "first":    min(middles),
        "skew":     max(middles) - min(middles),
    }


def corner_table(corner, sinks, report, verdicts):
    """{(owner, group): figures} of one corner, with every group checked
    against the clock report."""
    partitions = sorted({owner for owner, _ in report if owner not in ("top", "block")}, key=pipe_order)
    columns = (len(partitions) + 1) // 2
    expected = [(owner, group) for owner in partitions for group in PARTITION_GROUPS]
    expected += [("top", "north strip")] + [("top", f"spine column {c}") for c in range(columns)]
    expected += [("top", "south strip")]

    if not partitions:
        verdicts.line(False, f"latency/{corner}", "the clock report names no partition instance")
    for key in expected:
        if key not in sinks:
            verdicts.line(False, check_name(corner, *key), "group missing from the sink file")
    for key in sinks:
        if key not in expected:
            verdicts.line(False, check_name(corner, *key), "group not expected in the sink file")

    table = {}
    for owner in partitions + ["top"]:
        groups = [key for key in expected if key[0] == owner and key in sinks]
        if groups:
            table[(owner, ALL_SINKS)] = figures([a for key in groups for a in sinks[key]])
        for key in groups:
            table[key] = figures(sinks[key])
    if any(key in sinks for key in expected):
        table[("block", ALL_SINKS)] = figures([a for key in expected if key in sinks for a in sinks[key]])

    # Sink counts and extremes against the report, owner by owner.
    for owner in partitions + ["top", "block"]:
        owned = [key for key in expected if key in sinks and owner in (key[0], "block")]
        kinds = {"all": owned}
        for key in owned:
            kinds.setdefault("flops" if key[0] == "top" else REPORT_KIND[key[1]], []).append(key)
        for kind, keys in kinds.items():
            check = check_name(corner, owner, kind)
            if (owner, kind) not in report:
                verdicts.line(False, check, "group missing from the clock report")
                continue
            count, low, high = report[(owner, kind)]
            arrivals = [a for key in keys for a in sinks[key]]
            if not arrivals:
                continue
            mine = figures(arrivals)
            agrees = (mine["sinks"] == count and abs(mine["earliest"] - low) < REPORT_TOLERANCE
                      and abs(mine["latest"] - high) < REPORT_TOLERANCE)
            if not agrees:
                verdicts.line(False, check, f"{mine['sinks']} sinks from {mine['earliest']:.1f} to "
                              f"{mine['latest']:.1f} ps, where the clock report gives {count} from {low} to {high} ps")
    return table


# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
def judge(tables, limits, verdicts):
    """Limits of each row, and the SRAM lead on the flops' mean."""
    rows = {}
    keys = []
    for table in tables.values():
        keys += [key for key in table if key not in keys]
    for owner, group in keys:
        inside = owner not in ("top", "block")
        skew_limit = limits.partition_skew if inside else limits.block_skew
        row = {"skew_limit": skew_limit, "lead": {}, "passed": True}
        for corner, table in tables.items():
            figure = table.get((owner, group))
            if figure is None:
                row["passed"] = False
                continue
            check = check_name(corner, owner, group)
            text = (f"insertion {figure['earliest']:.1f} to {figure['latest']:.1f} ps (limit {limits.insertion:g}), "
                    f"skew {figure['skew']:.1f} ps (limit {skew_limit:g}) over {figure['sinks']} sinks")
            passed = figure["latest"] <= limits.insertion and figure["skew"] <= skew_limit
            if group in SRAM_GROUPS and (owner, "flops") in table:
                lead = table[(owner, "flops")]["mean"] - figure["first"]
                row["lead"][corner] = lead
                text += f", {lead:.1f} ps ahead of the flops' mean (limit {limits.sram_lead:g})"
                passed = passed and lead <= limits.sram_lead
            verdicts.line(passed, check, text)
            row["passed"] = row["passed"] and passed
        rows[(owner, group)] = row
    return keys, rows


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
def number(value):
    return "" if value is None else f"{value:.1f}"


def write_csv(path, keys, rows, tables, limits):
    corners = list(tables)
    header = ["owner", "group", "sinks"]
    for corner in corners:
        header += [f"{corner.lower()}_{name}_ps" for name in ("earliest", "latest", "skew", "sram_lead")]
    header += ["insertion_limit_ps", "skew_limit_ps", "sram_lead_limit_ps", "verdict"]
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(header)
        for owner, group in keys:
            row = rows[(owner, group)]
            sinks = next((t[(owner, group)]["sinks"] for t in tables.values() if (owner, group) in t), "")
            line = [owner, group, sinks]
            for corner in corners:
                figure = tables[corner].get((owner, group), {})
                line += [number(figure.get("earliest")), number(figure.get("latest")),
                         number(figure.get("skew")), number(row["lead"].get(corner))]
            line += [f"{limits.insertion:g}", f"{row['skew_limit']:g}",
                     f"{limits.sram_lead:g}" if group in SRAM_GROUPS else "",
                     "PASS" if row["passed"] else "FAIL"]
            writer.writerow(line)


def rst_table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "   " + "  ".join("=" * width for width in widths)
    text = [rule, "   " + "  ".join(f"{cell:<{w}}" for cell, w in zip(header, widths)).rstrip(), rule]
    for line in lines:
        text.append("   " + "  ".join(f"{str(cell):<{w}}" for cell, w in zip(line, widths)).rstrip())
    text.append(rule)
    return text


def write_rst(path, keys, rows, tables, limits, commit, run):
    corners = list(tables)
    header = ["Owner", "Group", "Sinks"]
    for corner in corners:
        header += [f"{corner} earliest", f"{corner} latest", f"{corner} skew", f"{corner} lead"]
    lines = []
    for owner, group in keys:
        row = rows[(owner, group)]
        sinks = next((t[(owner, group)]["sinks"] for t in tables.values() if (owner, group) in t), "")
        line = [f"``{owner}``" if owner not in ("top", "block") else owner, group, f"{sinks:,}"]
        for corner in corners:
            figure = tables[corner].get((owner, group), {})
            line += [number(figure.get("earliest")), number(figure.get("latest")),
                     number(figure.get("skew")), number(row["lead"].get(corner))]
        lines.append(line)

    passed = all(row["passed"] for row in rows.values())
    sessions = " and ".join(corners)
    paragraphs = [
        f"The table below gives the clock insertion from the ``clk`` port to each group of clock sinks "
        f"of the routed block built at commit ``{commit}``, as flat timing with extracted wires reads it "
        f"in the func sessions at {sessions} of {run}. The earliest figure is the earliest early arrival "
        "and the latest figure the latest late arrival, both under the 5% derates. Skew is the spread of "
        "the arrivals taken midway between early and late. The lead of an SRAM group is the mean arrival "
        "of its partition's flops less the earliest arrival in the group. All figures are in ps.",
        f"Every insertion is held to {limits.insertion:g} ps. Skew is held to {limits.partition_skew:g} ps "
        f"in each group of a partition instance and to {limits.block_skew:g} ps in the top's groups and "
        f"over the block, and an SRAM group may lead its partition's flops by {limits.sram_lead:g} ps at most. "
        + ("Every group meets its limits." if passed else "The groups that miss a limit are marked FAIL in the CSV table."),
    ]
    text = [
        ".. " + "=" * 76,
        ".. clock_latency.rst  Clock latency table of the block",
        ".. " + "=" * 76,
        ".. Generated by scripts/clock_latency.py in make handoff and copied here by",
        ".. make clock_latency_doc. It is not edited by hand.",
        "",
    ]
    for paragraph in paragraphs:
        text += textwrap.wrap(paragraph, width=78) + [""]
    text += [
        ".. table:: Clock insertion and skew by group",
        "",
    ]
    text += rst_table(header, lines)
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def corner_files(entries, parser, what):
    files = {}
    for entry in entries:
        corner, _, path = entry.partition("=")
        if not corner or not path:
            parser.error(f"{what} {entry!r} is not CORNER=FILE")
        files[corner] = path
    return files


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sinks",   nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--reports", nargs="+", required=True, metavar="CORNER=FILE")
    parser.add_argument("--insertion",      type=float, required=True)
    parser.add_argument("--partition-skew", type=float, required=True)
    parser.add_argument("--block-skew",     type=float, required=True)
    parser.add_argument("--sram-lead",      type=float, required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--run",    required=True)
    limits = parser.parse_args()

    verdicts = Verdicts()
    sink_files   = corner_files(limits.sinks, parser, "--sinks")
    report_files = corner_files(limits.reports, parser, "--reports")
    if set(sink_files) != set(report_files):
        verdicts.line(False, "latency", f"corners of the sink files {sorted(sink_files)} "
                      f"differ from the reports' {sorted(report_files)}")

    tables = {}
    for corner, path in sink_files.items():
        sinks  = read_sinks(path, verdicts, f"latency/{corner}")
        report = read_report(report_files.get(corner, ""), verdicts, f"latency/{corner}")
        if sinks is not None and report:
            tables[corner] = corner_table(corner, sinks, report, verdicts)

    if len(tables) != len(sink_files) or not tables:
        verdicts.line(False, "latency", "no table is written, since a corner could not be read")
        print("CLOCK LATENCY FAIL")
        return 1

    keys, rows = judge(tables, limits, verdicts)
    write_csv(limits.csv, keys, rows, tables, limits)
    write_rst(limits.rst, keys, rows, tables, limits, limits.commit, limits.run)
    print(f"Clock latency table {limits.csv} and {limits.rst}: {len(keys)} groups at {', '.join(tables)}")
    print(f"CLOCK LATENCY {'FAIL' if verdicts.failed else 'PASS'}")
    return 1 if verdicts.failed else 0


if __name__ == "__main__":
    sys.exit(main())
