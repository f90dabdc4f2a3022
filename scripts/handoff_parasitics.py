# ============================================================================
# handoff_parasitics.py  Sign-off's parasitics of one corner for hand-off
# ============================================================================
# Copies the SPEF that sign-off extracted and timed at one corner into the
# hand-off views, after checking that the sign-off run read the level's final
# DEF and passed its parasitics check at that corner. A missing run, report
# or SPEF, or a run on another layout, fails. The copy is left as it is when
# its content is already the same, so that make sees no change.

import argparse
import filecmp
import hashlib
import json
import os
import shutil
import sys
from pathlib import Path


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def spef_design(path):
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream):
            if line.startswith("*DESIGN "):
                return line.split(None, 1)[1].strip().strip('"')
            if number > 20:
                break
    return None


def check_run(arguments):
    report_path = Path(arguments.report)
    if not report_path.is_file():
        raise ValueError(f"{report_path} is missing; run the level's sign-off first")
    report = json.loads(report_path.read_text())
    if not isinstance(report, dict) or not isinstance(report.get("inputs"), dict):
        raise ValueError(f"{report_path} is no sign-off report with its inputs")

    # The run's layout
    layout = Path(arguments.layout)
    if not layout.is_file():
        raise ValueError(f"{layout} is missing")
    read = [name for name, digest in report["inputs"].items() if name.endswith(".def")]
    if not read:
        raise ValueError(f"{report_path} names no DEF among its inputs")
    wanted = file_hash(layout)
    if not any(report["inputs"][name] == wanted for name in read):
        raise ValueError(f"the run of {report_path} read {', '.join(read)} with another content than {layout}")

    # Parasitics check at the corner
    items = report.get("checks", {}).get("parasitics", {}).get("items", [])
    item = next((entry for entry in items if entry.get("name") == arguments.corner), None)
    if item is None:
        raise ValueError(f"{report_path} has no parasitics item for {arguments.corner}")
    if item.get("status") != "pass":
        raise ValueError(f"the parasitics of {arguments.corner} did not pass in {report_path}: {item.get('text')}")

    # Extracted wires
    spef = Path(arguments.spef)
    if not spef.is_file():
        raise ValueError(f"{spef} is missing")
    design = spef_design(spef)
    if design != arguments.design:
        raise ValueError(f"{spef} holds the wires of {design!r}, not of {arguments.design}")
    return spef


def main():
    parser = argparse.ArgumentParser(description="Sign-off's parasitics of one corner for hand-off")
    parser.add_argument("--report", required=True, help="report.json of the level's sign-off run")
    parser.add_argument("--layout", required=True, help="final DEF that the views come from")
    parser.add_argument("--corner", required=True, help="sign-off corner, such as SS")
    parser.add_argument("--spef",   required=True, help="sign-off's SPEF of that corner")
    parser.add_argument("--design", required=True, help="level's top module")
    parser.add_argument("--output", required=True, help="hand-off SPEF")
    arguments = parser.parse_args()

    try:
        spef = check_run(arguments)
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print(f"FAIL  handoff  {arguments.output}: {error}")
        return 1

    output = Path(arguments.output)
    if output.is_file() and filecmp.cmp(spef, output, shallow=False):
        print(f"PASS  handoff  {output} is sign-off's {arguments.corner} parasitics, unchanged")
        return 0
    partial = output.with_name(output.name + ".partial")
    shutil.copyfile(spef, partial)
    os.replace(partial, output)
    print(f"PASS  handoff  {output} copied from sign-off's {spef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
