# ============================================================================
# __main__.py  Command line: generate, check, usage
# ============================================================================

import argparse
import sys
from pathlib import Path

from .cases import all_cases
from .check import run
from .fields import BANKS, STAGES
from .generate import generate

CASES_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"


def usage():
    for case in all_cases():
        table = case.table
        counts = table.usage()
        print(f"{case.name}: {len(table.nodes)} nodes in {len(table.node_words())} words, "
              f"{len(table.results)} result entries in {len(table.result_words())} words, "
              f"{sum(len(step.writes) for step in case.steps)} writes")
        for stage in range(STAGES):
            banks = [f"bank {bank} {counts[(stage, bank)]:3d}" for bank in range(BANKS) if (stage, bank) in counts]
            print(f"    stage {stage}  {sum(counts.get((stage, bank), 0) for bank in range(BANKS)):3d}   {', '.join(banks)}")


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("generate", help="write the bench case files")
    command.add_argument("--cases", type=Path, default=CASES_DIRECTORY)

    command = commands.add_parser("check", help="self-test against brute force and the case files")
    command.add_argument("--cases", type=Path, default=CASES_DIRECTORY)
    command.add_argument("--inject-fault", action="store_true",
                         help="corrupt one node image of the main table, so that the check must fail")

    commands.add_parser("usage", help="node and result usage of every case")

    arguments = parser.parse_args()
    if arguments.command == "generate":
        generate(all_cases(), arguments.cases)
        return 0
    if arguments.command == "check":
        return run(arguments.cases, arguments.inject_fault)
    usage()
    return 0


sys.exit(main())
