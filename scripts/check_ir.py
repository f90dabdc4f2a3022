# ============================================================================
# check_ir.py  Split of the static IR-drop limit between the levels
# ============================================================================
# Reads the partition's and the top's sign-off reports and judges each
# level's static drop against its share of the 3% limit, and their sum
# against the whole. A missing report, figure or level fails.

import argparse
import json
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Shares
# ----------------------------------------------------------------------------
# The requirements allow 3% static drop per rail, and the plan gives 1.0%
# of it to the partition and 2.0% to the path from the bumps to the
# partition pins (section 8). The figure is each level's worst rail, so the
# sum bounds every rail's total.
SHARES = (
    ("lpm_partition", 1.0),
    ("carlow_lpm",    2.0),
)
TOTAL_MOST = 3.0
FIGURE     = "ir_drop_pct"


def drop_figure(path, name):
    if not Path(path).is_file():
        raise ValueError(f"{path} is missing")
    report = json.loads(Path(path).read_text())
    if not isinstance(report, dict):
        raise ValueError(f"{path} is no sign-off report")
    if report.get("name") != name:
        raise ValueError(f"{path} is the report of {report.get('name')!r}, not of {name}")
    check = report.get("checks", {}).get("ir", {})
    value = check.get("figures", {}).get(FIGURE, {})
    if isinstance(value, dict):
        value = value.get("value")
    if value is None:
        value = report.get("figures", {}).get(FIGURE)
    if not isinstance(value, (int, float)):
        raise ValueError(f"{path} has no figure {FIGURE}")
    return float(value)


def main():
    parser = argparse.ArgumentParser(description="IR-drop split between the levels")
    parser.add_argument("reports", nargs="+", help="NAME=REPORT for each level")
    parser.add_argument("--configuration", action="append", default=[],
                        help="NAME=CONFIGURATION, where a level's report is that of another configuration of it")
    arguments = parser.parse_args()

    given   = dict(entry.split("=", 1) for entry in arguments.reports if "=" in entry)
    configs = dict(entry.split("=", 1) for entry in arguments.configuration if "=" in entry)
    failed  = 0
    missing = 0
    total   = 0.0
    for name, most in SHARES:
        try:
            if name not in given:
                raise ValueError(f"no report is given for {name}")
            value = drop_figure(given[name], configs.get(name, name))
        except (OSError, ValueError, json.JSONDecodeError) as error:
            print(f"FAIL  {name:<14} {error}")
            missing += 1
            continue
        passed  = value <= most
        failed += not passed
        total  += value
        print(f"{'PASS' if passed else 'FAIL'}  {name:<14} {value:.2f}% static drop on the worst rail (target at most {most:.1f}%)")

    # Sum of the levels
    if missing:
        print(f"FAIL  {'sum':<14} not formed, {missing} level(s) without a figure")
    else:
        passed  = total <= TOTAL_MOST
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {'sum':<14} {total:.2f}% from the bumps to the cells (target at most {TOTAL_MOST:.1f}%)")
    failed += missing

    if failed:
        print(f"IR SPLIT CHECK FAILED, {failed} figure(s)")
        return 1
    print("IR SPLIT CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
