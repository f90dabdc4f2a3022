# ============================================================================
# check.py  Model self-test against brute force and committed files
# ============================================================================

import random
from pathlib import Path

from .cases import all_cases, main_case, prefix_keys, random_keys, tree_node
from .fields import (HALF_MASK, MAP_MASK, MAP_REGISTER, OK, REGISTER_TABLE, ROOT_MASK,
                     STATUS_NAMES, Node)
from .generate import case_files, step_suffix
from .hexfiles import CONFIG, EXPECTED, KEYS, READS, ROUTES, config_writes
from .memory import Memory, UnknownWord
from .routes import BruteForce, Route

SHOWN_FAILURES = 8
EXTRA_KEYS     = 10000


def response_text(response):
    status, next_hop = response
    return f"{STATUS_NAMES.get(status, status)} {next_hop:04x}"


def compare(failures, label, key, got, want):
    if got != want:
        failures.append(f"{label} key {key:010x}: model {response_text(got)}, expected {response_text(want)}")


def lookup(failures, label, memory, key):
    try:
        return memory.lookup(key)
    except UnknownWord as error:
        failures.append(f"{label} key {key:010x}: {error}")
        return None


# ----------------------------------------------------------------------------
# Walk against brute force
# ----------------------------------------------------------------------------

def check_case(case):
    failures = []
    rng = random.Random(sum(case.name.encode()))
    memory = Memory()
    written = {}

    for step in case.steps:
        label = case.name + step_suffix(step)
        memory.apply(step.writes)
        for table, address, data in step.writes:
            written[(table, address)] = data
        brute_force = BruteForce(step.routes)

        # Case keys and fresh random keys
        vrfs = sorted({entry.vrf for entry in step.routes})
        keys = case.keys + prefix_keys(rng, step.routes) + random_keys(rng, vrfs, EXTRA_KEYS // 2)
        keys += random_keys(rng, (), EXTRA_KEYS // 10)
        for key in keys:
            got = lookup(failures, label, memory, key)
            if got is not None:
                compare(failures, label, key, got, step.reference(brute_force, key))

        # Hand-stated responses
        for key, status, next_hop in step.directed:
            got = lookup(failures, label, memory, key)
            if got is not None:
                compare(failures, label + " directed", key, got, (status, next_hop))

        # Read back, with register bits that read as zero
        for (table, address), data in written.items():
            if table == REGISTER_TABLE:
                data &= MAP_MASK if address == MAP_REGISTER else ROOT_MASK
            for half in (0, 1):
                status, value = memory.read(table, address, half)
                if (status, value) != (OK, (data >> (64 * half)) & HALF_MASK):
                    failures.append(f"{label} read table {table} address {address:03x} half {half}: "
                                    f"{STATUS_NAMES[status]} {value:016x}")

    return failures


# ----------------------------------------------------------------------------
# Committed files
# ----------------------------------------------------------------------------

def check_texts(case, texts):
    """Replays the files as the bench reads them and checks every response."""
    failures = []
    keys = [vrf << 32 | destination for vrf, destination in KEYS.parse(texts[f"keys_{case.name}.hex"])]
    memory = Memory()

    for step in case.steps:
        suffix = step_suffix(step)
        label = case.name + suffix
        memory.apply(config_writes(CONFIG.parse(texts[f"config_{case.name}{suffix}.hex"])))
        routes = [Route.from_fields(*entry) for entry in ROUTES.parse(texts[f"routes_{case.name}{suffix}.hex"])]
        brute_force = BruteForce(routes)

        expected = EXPECTED.parse(texts[f"expected_{case.name}{suffix}.hex"])
        if len(expected) != len(keys):
            failures.append(f"{label}: {len(keys)} keys but {len(expected)} expected responses")
        for key, response in zip(keys, expected):
            got = lookup(failures, label, memory, key)
            if got is not None:
                compare(failures, label + " file", key, got, response)
            compare(failures, label + " file brute force", key, response, step.reference(brute_force, key))

        for table, address, half, status, data in READS.parse(texts[f"reads_{case.name}{suffix}.hex"]):
            if memory.read(table, address, half) != (status, data):
                failures.append(f"{label} read table {table} address {address:03x} half {half}: file {status} {data:016x}")

    return failures


def check_files(case, directory):
    failures = []
    texts = {}
    for name, text in case_files(case).items():
        path = Path(directory) / name
        if not path.exists():
            failures.append(f"{path}: missing, run python3 -m model generate")
            continue
        texts[name] = path.read_text()
        if texts[name] != text:
            failures.append(f"{path}: differs from the generator's output")
    if failures:
        return failures
    return check_texts(case, texts)


# ----------------------------------------------------------------------------
# Bad inputs that the checks must report
# ----------------------------------------------------------------------------

def corrupt_case(case):
    """Moves the default route's result base up by one, with parity kept good."""
    load = case.steps[0]
    default = [entry for entry in load.routes if entry.vrf == 0 and entry.length == 0][0]
    node = tree_node(case.table, default)
    fields = Node.decode(case.table.nodes[node.pointer])
    fields.result_base += 1
    case.table.nodes[node.pointer] = fields.encode()
    load.writes = case.table.load_sequence()
    return case


def corrupt_text(case):
    texts = case_files(case)
    name = f"expected_{case.name}.hex"
    lines = texts[name].split("\n")
    line = next(number for number, text in enumerate(lines) if not text.startswith("//"))
    lines[line] = EXPECTED.line((1, 0)) if lines[line] != EXPECTED.line((1, 0)) else EXPECTED.line((0, 0))
    texts[name] = "\n".join(lines)
    return texts


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def run(directory, inject_fault=False):
    passed = failed = 0

    def attempt(check, *arguments):
        """Runs one check; a check that crashes is reported as failed."""
        try:
            return check(*arguments)
        except Exception as error:
            return [f"check could not run: {type(error).__name__}: {error}"]

    def report(name, failures, detail):
        nonlocal passed, failed
        print(f"{name:44s} {detail:28s} {'pass' if not failures else 'FAIL'}")
        for failure in failures[:SHOWN_FAILURES]:
            print(f"    {failure}")
        if len(failures) > SHOWN_FAILURES:
            print(f"    ... {len(failures) - SHOWN_FAILURES} more")
        if failures:
            failed += 1
        else:
            passed += 1

    cases = all_cases()
    if inject_fault:
        cases[0] = corrupt_case(cases[0])

    # Walk against brute force and hand-stated responses
    for case in cases:
        failures = attempt(check_case, case)
        report(f"walk {case.name}", failures, f"{len(case.keys)} case keys, {len(case.steps)} steps")

    # Committed case files
    for case in cases:
        failures = attempt(check_files, case, directory)
        report(f"files {case.name}", failures, f"{directory}")

    # Bad inputs must be reported
    def expect_failures(name, check, *arguments):
        try:
            failures = check(*arguments)
        except Exception as error:
            report(name, [f"check could not run: {type(error).__name__}: {error}"], "")
            return
        report(name, [] if failures else ["no mismatch reported"], f"{len(failures)} mismatches")

    expect_failures("bad input: corrupted node image", check_case, corrupt_case(main_case()))
    reference = main_case()
    expect_failures("bad input: corrupted expected file", check_texts, reference, corrupt_text(reference))

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0
