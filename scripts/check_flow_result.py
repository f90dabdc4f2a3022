#!/usr/bin/env python3
# ============================================================================
# check_flow_result.py  Router violations and slack against the pending list
# ============================================================================
"""Usage: check_flow_result.py LEVEL LOG_DIR PENDING [ROUTE_STAGE]

Reads the router's violation count and the final stage's slacks from a
level's logs, and fails on any violation or negative slack that the pending
list does not name under LEVEL:routing or LEVEL:slack. The count is read
from the log of ROUTE_STAGE, the last stage that routes, 9_1_eco unless
another is given."""

import fnmatch
import re
import sys


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def last_match(path, pattern):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL  cannot read {path}: {error}")
    found = re.findall(pattern, text)
    if not found:
        sys.exit(f"FAIL  no line matching '{pattern}' in {path}")
    return found[-1]


def pending_keys(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL  cannot read {path}: {error}")
    return [line.split()[0] for line in lines if line.strip() and not line.startswith("#")]


def listed(keys, wanted):
    return any(fnmatch.fnmatch(wanted, key) or fnmatch.fnmatch(key, wanted + "*") for key in keys)


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
level, log_dir, pending = sys.argv[1:4]
route_stage = sys.argv[4] if len(sys.argv) > 4 else "9_1_eco"
keys = pending_keys(pending)

violations = int(last_match(f"{log_dir}/{route_stage}.log", r"Router violations (\d+)"))
setup      = float(last_match(f"{log_dir}/final.log", r"Setup slack at slow\s+(-?[\d.]+) ps"))
hold_fast  = float(last_match(f"{log_dir}/final.log", r"Hold slack at fast\s+(-?[\d.]+) ps"))
hold_slow  = float(last_match(f"{log_dir}/final.log", r"Hold slack at slow\s+(-?[\d.]+) ps"))

results = [
    ("router violations", violations,           violations == 0, f"{level}:routing"),
    ("setup slack at SS", setup,                setup >= 0,      f"{level}:slack:setup"),
    ("hold slack at FF",  hold_fast,            hold_fast >= 0,  f"{level}:slack:hold"),
    ("hold slack at SS",  hold_slow,            hold_slow >= 0,  f"{level}:slack:hold"),
]

failed = False
for name, value, met, key in results:
    if met:
        verdict = "PASS"
    elif listed(keys, key):
        verdict = "PENDING"
    else:
        verdict = "FAIL"
        failed = True
    print(f"{verdict:8s}{level} {name} {value}")

sys.exit(1 if failed else 0)
