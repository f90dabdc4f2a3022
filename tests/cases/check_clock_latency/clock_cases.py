# ============================================================================
# clock_cases.py  Writes sink files and clock reports for the latency table
# ============================================================================
# A two-partition block with one spine column, at SS and FF, in three cases.
# The case valid must pass the latency table. In missing_group the FF sink
# file lacks partition 1's result macros, and in unparsed_line one SS sink
# has no late arrival. Each case folder holds SS.tsv, FF.tsv, SS.rpt and
# FF.rpt, the reports in the clock report's own layout.
#
#   python3 clock_cases.py OUTPUT_DIR

import os
import sys

INSTANCES = ("g_pipe[0].u_partition", "g_pipe[1].u_partition")

# Sinks of a partition: group, pin and insertion at SS in ps.
PARTITION_SINKS = (
    ("flops",               "g_stage[0].u_stage.pointer_q[0]$_SDFF_PP0_/CLK", 470.0),
    ("flops",               "g_stage[4].u_stage.node_q[3]$_DFF_P_/CLK",       462.0),
    ("flops",               "u_result.result_q[7]$_DFF_P_/CLK",               481.0),
    ("outer node banks",    "g_bank[0].u_bank.u_sram.u_macro/clk",            466.0),
    ("outer node banks",    "g_bank[7].u_bank.u_sram.u_macro/clk",            468.0),
    ("pin-side node banks", "g_bank[8].u_bank.u_sram.u_macro/clk",            471.0),
    ("pin-side node banks", "g_bank[11].u_bank.u_sram.u_macro/clk",           473.0),
    ("result macros",       "u_result.g_macro[0].u_sram.u_macro/clk",         475.0),
    ("result macros",       "u_result.g_macro[3].u_sram.u_macro/clk",         477.0),
)

# Sinks of the top: group, pin and insertion at SS in ps.
TOP_SINKS = (
    ("north strip",    "g_spine[0].u_spine_pipe.request_q[0]$_SDFF_PP0_/CLK",  452.0),
    ("north strip",    "g_spine[1].u_spine_pipe.request_q[0]$_SDFF_PP0_/CLK",  455.0),
    ("spine column 0", "u_config_decoder.state_q[0]$_SDFF_PP0_/CLK",           466.0),
    ("spine column 0", "u_credit_return.g_partition[1].done_q$_SDFF_PP0_/CLK", 468.0),
    ("south strip",    "g_spine[0].u_spine_pipe.response_q[0]$_DFF_P_/CLK",    470.0),
    ("south strip",    "g_spine[1].u_spine_pipe.response_q[0]$_DFF_P_/CLK",    472.0),
)

# The FF corner is this fraction of SS, and each late arrival lies this
# fraction above its early one.
CORNERS    = {"SS": 1.0, "FF": 0.7}
LATE_SHARE = 0.2

REPORT_KIND = {"outer node banks": "node banks", "pin-side node banks": "node banks"}


def sinks(corner):
    """(owner, group, early, late, pin) of every sink at one corner."""
    scale = CORNERS[corner]
    rows = []
    for index, instance in enumerate(INSTANCES):
        for group, pin, insertion in PARTITION_SINKS:
            early = (insertion + index) * scale * (1 - LATE_SHARE / 2)
            rows.append((instance, group, early, early * (1 + LATE_SHARE), f"{instance}/{pin}"))
    for group, pin, insertion in TOP_SINKS:
        early = insertion * scale * (1 - LATE_SHARE / 2)
        rows.append(("top", group, early, early * (1 + LATE_SHARE), pin))
    return rows


def report(corner, rows):
    """The clock report's text for the sinks given."""
    groups = {}
    for owner, group, early, late, _ in rows:
        kind = "flops" if owner == "top" else REPORT_KIND.get(group, group)
        for key in ((owner, "all"), (owner, kind), ("block", "all"), ("block", kind)):
            groups.setdefault(key, []).append((early, late))

    lines = [f"Insertion from the clock port clk in ps, func mode, {corner} corner.",
             "Min is the earliest early arrival, max the latest late arrival, skew the spread midway.",
             f"{'Owner':<24} {'Group':<14} {'Sinks':>6} {'Min':>8} {'Mean':>8} {'Max':>8} {'Skew':>8}"]
    for owner in (*INSTANCES, "top", "block"):
        for kind in ("all", "flops", "node banks", "result macros"):
            arrivals = groups.get((owner, kind))
            if not arrivals:
                continue
            middles = [(early + late) / 2 for early, late in arrivals]
            lines.append(f"{owner:<24} {kind:<14} {len(arrivals):>6d} {min(a[0] for a in arrivals):>8.1f} "
                         f"{sum(middles) / len(middles):>8.1f} {max(a[1] for a in arrivals):>8.1f} "
                         f"{max(middles) - min(middles):>8.1f}")
    return "\n".join(lines) + "\n"


def sink_file(rows):
    lines = ["owner\tgroup\tearly\tlate\tpin"]
    lines += [f"{owner}\t{group}\t{early:.3f}\t{late:.3f}\t{pin}" for owner, group, early, late, pin in rows]
    return "\n".join(lines) + "\n"


def write_case(folder, files):
    os.makedirs(folder, exist_ok=True)
    for name, text in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)


def main():
    output = sys.argv[1]
    rows = {corner: sinks(corner) for corner in CORNERS}
    valid = {}
    for corner in CORNERS:
        valid[f"{corner}.tsv"] = sink_file(rows[corner])
        valid[f"{corner}.rpt"] = report(corner, rows[corner])
    write_case(os.path.join(output, "valid"), valid)

    # Partition 1's result macros left out of the FF sinks alone.
    missing = dict(valid)
    missing["FF.tsv"] = sink_file([row for row in rows["FF"]
                                   if not (row[0] == INSTANCES[1] and row[1] == "result macros")])
    write_case(os.path.join(output, "missing_group"), missing)

    # One SS sink written without its late arrival.
    unparsed = dict(valid)
    lines = unparsed["SS.tsv"].splitlines()
    owner, group, early, late, pin = lines[2].split("\t")
    lines[2] = "\t".join((owner, group, early, "", pin))
    unparsed["SS.tsv"] = "\n".join(lines) + "\n"
    write_case(os.path.join(output, "unparsed_line"), unparsed)


if __name__ == "__main__":
    main()
