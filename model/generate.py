# ============================================================================
# generate.py  Bench case files from the model's cases
# ============================================================================

from pathlib import Path

from .fields import MISSING_TABLE, NODE_TABLE, REGISTER_TABLE, RESULT_TABLE
from .hexfiles import CONFIG, EXPECTED, KEYS, READS, ROUTES, config_entries
from .memory import Memory

# Reads of missing addresses, each answered REJECTED
MISSING_READS = (
    (NODE_TABLE,     0xC00, 0),
    (NODE_TABLE,     0xFFF, 1),
    (RESULT_TABLE,   0x400, 0),
    (RESULT_TABLE,   0xFFF, 1),
    (REGISTER_TABLE, 0x002, 0),
    (REGISTER_TABLE, 0xFFF, 1),
    (MISSING_TABLE,  0x000, 0),
    (MISSING_TABLE,  0xFFF, 1),
)


def read_requests(memory):
    requests = [(REGISTER_TABLE, address, half) for address in (0, 1) for half in (0, 1)]
    requests += [(NODE_TABLE, address, half) for address in sorted(memory.node_words) for half in (0, 1)]
    requests += [(RESULT_TABLE, address, half) for address in sorted(memory.result_words) for half in (0, 1)]
    requests += MISSING_READS
    return [(table, address, half, *memory.read(table, address, half)) for table, address, half in requests]


def step_suffix(step):
    return f"_{step.name}" if step.name else ""


def case_files(case):
    """File name and text of every file of one case."""
    files = {}
    name = f"keys_{case.name}.hex"
    files[name] = KEYS.text(name, f"Lookup keys for the {case.name} case",
                            [(key >> 32, key & 0xFFFFFFFF) for key in case.keys])

    memory = Memory()
    for step in case.steps:
        suffix = step_suffix(step)
        memory.apply(step.writes)

        name = f"routes_{case.name}{suffix}.hex"
        files[name] = ROUTES.text(name, f"Routes after {step.title}",
                                  [(entry.vrf, entry.prefix, entry.length_field, entry.next_hop) for entry in step.routes])

        name = f"config_{case.name}{suffix}.hex"
        files[name] = CONFIG.text(name, f"Writes for {step.title}", config_entries(step.writes))

        name = f"expected_{case.name}{suffix}.hex"
        files[name] = EXPECTED.text(name, f"Lookup responses after {step.title}",
                                    [memory.lookup(key) for key in case.keys])

        name = f"reads_{case.name}{suffix}.hex"
        files[name] = READS.text(name, f"CFG_READ responses after {step.title}", read_requests(memory))
    return files


def generate(cases, directory):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    total = 0
    for case in cases:
        for name, text in case_files(case).items():
            (directory / name).write_text(text)
            total += len(text)
            print(f"wrote {directory / name}  {len(text):7d} bytes")
    print(f"{total} bytes in all")
