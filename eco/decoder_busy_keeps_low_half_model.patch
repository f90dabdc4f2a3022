--- a/model/README.rst
+++ b/model/README.rst
@@ -8,25 +8,29 @@
 The reference model is a Python package that uses only the standard library
 of Python 3.11. It builds the node and result-array images of the lookup
 tables from a route list, computes the response of every lookup and
-``CFG_READ`` from those images and the stage-to-bank map, and writes the
-testbench's input files into ``tests/cases/``. A brute-force longest-prefix
+``CFG_READ`` from those images and the stage-to-bank map, gives the status of
+every configuration beat on pipe 0, and writes the testbench's input files
+into ``tests/cases/``. A brute-force longest-prefix
 match, which scans every route of the key's VRF, is the reference for the
 walk. The model shares no code or files with the RTL.
 
 The commands below are run from the repository root.
 
-===========================================  ============================================
-Command                                      Action
-===========================================  ============================================
-``python3 -m model generate``                Writes every case file into
-                                             ``tests/cases/``.
-``python3 -m model check``                   Runs the self-test of section 7 and exits
-                                             with 1 on any mismatch.
-``python3 -m model check --inject-fault``    Runs the self-test on a corrupted main
-                                             table, which must fail.
-``python3 -m model usage``                   Prints the nodes per stage and bank and the
-                                             result entries of every case.
-===========================================  ============================================
+=====================================================  ============================================
+Command                                                Action
+=====================================================  ============================================
+``python3 -m model generate``                          Writes every case file into
+                                                       ``tests/cases/``.
+``python3 -m model check``                             Runs the self-test of section 7 and exits
+                                                       with 1 on any mismatch.
+``python3 -m model check --inject-fault``              Runs the self-test on a corrupted main
+                                                       table, which must fail.
+``python3 -m model check --inject-fault decoder``      Runs the self-test with a decoder that
+                                                       consumes the low half on ``BUSY``, which
+                                                       must fail.
+``python3 -m model usage``                             Prints the nodes per stage and bank and the
+                                                       result entries of every case.
+=====================================================  ============================================
 
 Generation is deterministic because every route set and key list comes from
 a fixed seed, so two runs give identical files.
@@ -84,8 +88,14 @@
 defined bits, which are bits 47 to 0 of the map and bits 12 to 0 of the root
 pointer. A ``CFG_READ`` of a missing address returns ``REJECTED`` with data 0.
 
-The model does not predict the status of ``CFG_DATA`` and ``CFG_WRITE``
-beats, because ``BUSY`` depends on timing. A word that was never written
+The decoder model gives the status of each configuration beat on pipe 0 and
+the word that a taken ``CFG_WRITE`` broadcasts, by the outcome table of the
+interface specification, section 7.2. ``CFG_DATA`` loads the low half, a
+``CFG_WRITE`` answered ``OK`` or ``REJECTED`` consumes it, one answered
+``BUSY`` keeps it, and a reset clears it. Whether a partition has no credit,
+a credit is out or a taken ``CFG_READ`` was captured 1 to 36 cycles before
+depends on timing, which the model does not follow, so the caller states these
+conditions for each ``CFG_WRITE``. A word that was never written
 reads as unknown in the macro model, so the model stops with an error when a
 walk reaches one, and the files never read one.
 
@@ -227,9 +237,42 @@
 checks the hand-stated
 responses of the directed keys and the read-back of every written word. It
 then regenerates every case file in memory, requires the committed file to be
-identical, and replays the committed files as the testbench reads them. Two
-bad inputs must be reported. One is the main table with the default route's
-result base moved up by one and its parity kept good, and the other is an
-expected file with one changed line. A check that cannot run is counted as
-failed. The last line gives the counts passed and failed, and the exit status
+identical, and replays the committed files as the testbench reads them, each
+config entry through the decoder model as a ``CFG_DATA`` and a ``CFG_WRITE``
+beat that must be taken.
+
+The decoder model is run on eleven beat sequences from reset, and each beat
+must get the status and broadcast word that the interface specification gives
+it. The sequences are listed below.
+
+===============================  ==================================================
+Sequence                         Beats
+===============================  ==================================================
+packet taken                     A packet taken, then a second ``CFG_WRITE``
+                                 rejected
+write without data               ``CFG_WRITE`` rejected before any ``CFG_DATA``
+busy keeps low half              ``BUSY``, then the ``CFG_WRITE`` beat alone taken
+                                 with the kept low half
+busy twice                       ``BUSY`` twice, then the beat alone taken
+data after busy                  ``BUSY``, then a new ``CFG_DATA`` whose low half
+                                 the write takes
+data after busy, busy again      As above with a second ``BUSY`` before the write
+                                 is taken by its beat alone
+repeat to another word           ``BUSY``, then a ``CFG_WRITE`` of another table
+                                 and address taken with the kept low half
+rejected after busy              ``BUSY``, then a missing address rejected while
+                                 no credit is left, then the beat alone rejected
+map write quiet                  Map write ``BUSY`` in the quiet period and with a
+                                 credit out, then taken; a result write taken in
+                                 both conditions
+reset after busy                 ``BUSY``, a reset, then the beat alone rejected
+reads between beats              ``CFG_READ`` beats between the two beats of a
+                                 packet
+===============================  ==================================================
+
+Three bad inputs must be reported. One is the main table with the default
+route's result base moved up by one and its parity kept good, the second an
+expected file with one changed line, and the third a decoder that consumes
+the low half on ``BUSY``, as release 1.0 does. A check that cannot run is
+counted as failed. The last line gives the counts passed and failed, and the exit status
 is 1 when any check failed.
--- a/model/__main__.py
+++ b/model/__main__.py
@@ -35,8 +35,9 @@
 
     command = commands.add_parser("check", help="self-test against brute force and the case files")
     command.add_argument("--cases", type=Path, default=CASES_DIRECTORY)
-    command.add_argument("--inject-fault", action="store_true",
-                         help="corrupt one node image of the main table, so that the check must fail")
+    command.add_argument("--inject-fault", nargs="?", const="table", choices=("table", "decoder"),
+                         help="corrupt one node image of the main table, or make the decoder consume "
+                              "the low half on BUSY, so that the check must fail")
 
     commands.add_parser("usage", help="node and result usage of every case")
 
--- a/model/check.py
+++ b/model/check.py
@@ -6,10 +6,11 @@
 from pathlib import Path
 
 from .cases import all_cases, main_case, prefix_keys, random_keys, tree_node
-from .fields import (HALF_MASK, MAP_MASK, MAP_REGISTER, OK, REGISTER_TABLE, ROOT_MASK,
-                     STATUS_NAMES, Node)
+from .decoder import Decoder
+from .fields import (BUSY, HALF_MASK, MAP_MASK, MAP_REGISTER, NODE_TABLE, OK, REGISTER_TABLE,
+                     REJECTED, RESULT_TABLE, ROOT_MASK, STATUS_NAMES, Node)
 from .generate import case_files, step_suffix
-from .hexfiles import CONFIG, EXPECTED, KEYS, READS, ROUTES, config_writes
+from .hexfiles import CONFIG, EXPECTED, KEYS, READS, ROUTES
 from .memory import Memory, UnknownWord
 from .routes import BruteForce, Route
 
@@ -89,11 +90,21 @@
     failures = []
     keys = [vrf << 32 | destination for vrf, destination in KEYS.parse(texts[f"keys_{case.name}.hex"])]
     memory = Memory()
+    decoder = Decoder()
 
     for step in case.steps:
         suffix = step_suffix(step)
         label = case.name + suffix
-        memory.apply(config_writes(CONFIG.parse(texts[f"config_{case.name}{suffix}.hex"])))
+
+        # Each entry as the bench sends it, CFG_DATA then CFG_WRITE
+        for table, address, high, low in CONFIG.parse(texts[f"config_{case.name}{suffix}.hex"]):
+            decoder.data(low)
+            status, write = decoder.write(table, address, high)
+            if status != OK:
+                failures.append(f"{label} config table {table} address {address:03x}: {STATUS_NAMES[status]}")
+                continue
+            memory.write(*write)
+
         routes = [Route.from_fields(*entry) for entry in ROUTES.parse(texts[f"routes_{case.name}{suffix}.hex"])]
         brute_force = BruteForce(routes)
 
@@ -130,6 +141,137 @@
 
 
 # ----------------------------------------------------------------------------
+# Decoder outcomes
+# ----------------------------------------------------------------------------
+
+LOW_A   = 0x0123_4567_89AB_CDEF
+LOW_B   = 0xFEDC_BA98_7654_3210
+HIGH_A  = 0x1111_2222_3333_4444
+HIGH_B  = 0x5555_6666_7777_8888
+RESULT  = (RESULT_TABLE, 0x3E8)
+NODE    = (NODE_TABLE, 0xB17)
+MAP     = (REGISTER_TABLE, MAP_REGISTER)
+MISSING = (NODE_TABLE, 0xC00)
+
+NO_CREDIT  = {"no_credit": True}
+CREDIT_OUT = {"credit_out": True}
+READ_QUIET = {"read_quiet": True}
+FREE       = {}
+
+
+def taken(target, high, low):
+    return OK, (*target, high << 64 | low)
+
+
+# Beat sequences from reset, each CFG_WRITE with its conditions and the
+# outcome that the interface specification, section 7.2, gives for it
+DECODER_SEQUENCES = {
+    "packet taken": [
+        ("data", LOW_A),
+        ("write", RESULT, HIGH_A, FREE, taken(RESULT, HIGH_A, LOW_A)),
+        ("write", RESULT, HIGH_B, FREE, (REJECTED, None)),
+    ],
+    "write without data": [
+        ("write", RESULT, HIGH_A, FREE, (REJECTED, None)),
+        ("data", LOW_A),
+        ("write", RESULT, HIGH_A, FREE, taken(RESULT, HIGH_A, LOW_A)),
+    ],
+    "busy keeps low half": [
+        ("data", LOW_A),
+        ("write", RESULT, HIGH_A, NO_CREDIT, (BUSY, None)),
+        ("write", RESULT, HIGH_A, FREE, taken(RESULT, HIGH_A, LOW_A)),
+        ("write", RESULT, HIGH_A, FREE, (REJECTED, None)),
+    ],
+    "busy twice": [
+        ("data", LOW_A),
+        ("write", RESULT, HIGH_A, NO_CREDIT, (BUSY, None)),
+        ("write", RESULT, HIGH_A, NO_CREDIT, (BUSY, None)),
+        ("write", RESULT, HIGH_A, FREE, taken(RESULT, HIGH_A, LOW_A)),
+    ],
+    "data after busy": [
+        ("data", LOW_A),
+        ("write", RESULT, HIGH_A, NO_CREDIT, (BUSY, None)),
+        ("data", LOW_B),
+        ("write", RESULT, HIGH_A, FREE, taken(RESULT, HIGH_A, LOW_B)),
+    ],
+    "data after busy, busy again": [
+        ("data", LOW_A),
+        ("write", RESULT, HIGH_A, NO_CREDIT, (BUSY, None)),
+        ("data", LOW_B),
+        ("write", RESULT, HIGH_A, NO_CREDIT, (BUSY, None)),
+        ("write", RESULT, HIGH_A, FREE, taken(RESULT, HIGH_A, LOW_B)),
+    ],
+    "repeat to another word": [
+        ("data", LOW_A),
+        ("write", RESULT, HIGH_A, NO_CREDIT, (BUSY, None)),
+        ("write", NODE, HIGH_B, FREE, taken(NODE, HIGH_B, LOW_A)),
+    ],
+    "rejected after busy": [
+        ("data", LOW_A),
+        ("write", RESULT, HIGH_A, NO_CREDIT, (BUSY, None)),
+        ("write", MISSING, HIGH_A, NO_CREDIT, (REJECTED, None)),
+        ("write", RESULT, HIGH_A, FREE, (REJECTED, None)),
+    ],
+    "map write quiet": [
+        ("data", LOW_A),
+        ("write", MAP, HIGH_A, READ_QUIET, (BUSY, None)),
+        ("write", MAP, HIGH_A, CREDIT_OUT, (BUSY, None)),
+        ("write", MAP, HIGH_A, FREE, taken(MAP, HIGH_A, LOW_A)),
+        ("data", LOW_B),
+        ("write", RESULT, HIGH_B, {**CREDIT_OUT, **READ_QUIET}, taken(RESULT, HIGH_B, LOW_B)),
+    ],
+    "reset after busy": [
+        ("data", LOW_A),
+        ("write", RESULT, HIGH_A, NO_CREDIT, (BUSY, None)),
+        ("reset",),
+        ("write", RESULT, HIGH_A, FREE, (REJECTED, None)),
+        ("data", LOW_B),
+        ("write", RESULT, HIGH_A, FREE, taken(RESULT, HIGH_A, LOW_B)),
+    ],
+    "reads between beats": [
+        ("data", LOW_A),
+        ("read", RESULT, OK),
+        ("read", MISSING, REJECTED),
+        ("write", RESULT, HIGH_A, FREE, taken(RESULT, HIGH_A, LOW_A)),
+    ],
+}
+
+
+def outcome_text(outcome):
+    status, write = outcome
+    if write is None:
+        return STATUS_NAMES[status]
+    table, address, word = write
+    return f"{STATUS_NAMES[status]} table {table} address {address:03x} word {word:032x}"
+
+
+def check_sequence(sequence, busy_keeps_low_half=True):
+    failures = []
+    decoder = Decoder(busy_keeps_low_half)
+    for number, beat in enumerate(sequence):
+        if beat[0] == "reset":
+            decoder.reset()
+            continue
+        if beat[0] == "data":
+            got, want = decoder.data(beat[1]), (OK, None)
+        elif beat[0] == "read":
+            got, want = decoder.read(*beat[1]), (beat[2], None)
+        else:
+            _, target, high, conditions, want = beat
+            got = decoder.write(*target, high, **conditions)
+        if got != want:
+            failures.append(f"beat {number} {beat[0]}: model {outcome_text(got)}, expected {outcome_text(want)}")
+    return failures
+
+
+def check_decoder(busy_keeps_low_half=True):
+    failures = []
+    for name, sequence in DECODER_SEQUENCES.items():
+        failures += [f"{name}: {failure}" for failure in check_sequence(sequence, busy_keeps_low_half)]
+    return failures
+
+
+# ----------------------------------------------------------------------------
 # Bad inputs that the checks must report
 # ----------------------------------------------------------------------------
 
@@ -159,7 +301,7 @@
 # Self-test
 # ----------------------------------------------------------------------------
 
-def run(directory, inject_fault=False):
+def run(directory, inject_fault=None):
     passed = failed = 0
 
     def attempt(check, *arguments):
@@ -182,7 +324,7 @@
             passed += 1
 
     cases = all_cases()
-    if inject_fault:
+    if inject_fault == "table":
         cases[0] = corrupt_case(cases[0])
 
     # Walk against brute force and hand-stated responses
@@ -195,6 +337,11 @@
         failures = attempt(check_files, case, directory)
         report(f"files {case.name}", failures, f"{directory}")
 
+    # Decoder outcomes, with the faulty decoder consuming the low half on BUSY
+    for name, sequence in DECODER_SEQUENCES.items():
+        failures = attempt(check_sequence, sequence, inject_fault != "decoder")
+        report(f"decoder {name}", failures, f"{len(sequence)} beats")
+
     # Bad inputs must be reported
     def expect_failures(name, check, *arguments):
         try:
@@ -207,6 +354,7 @@
     expect_failures("bad input: corrupted node image", check_case, corrupt_case(main_case()))
     reference = main_case()
     expect_failures("bad input: corrupted expected file", check_texts, reference, corrupt_text(reference))
+    expect_failures("bad input: BUSY consumes the low half", check_decoder, False)
 
     print(f"{passed} passed, {failed} failed")
     return 1 if failed else 0
--- a/model/decoder.py
+++ b/model/decoder.py
@@ -0,0 +1,46 @@
+# ============================================================================
+# decoder.py  Configuration beat outcomes on pipe 0
+# ============================================================================
+
+from .fields import (BUSY, HALF_MASK, MAP_REGISTER, OK, REGISTER_TABLE, REJECTED,
+                     address_exists)
+
+
+class Decoder:
+    """Status of each configuration beat and the word that a taken write broadcasts.
+
+    Whether a partition has no credit, a credit is out, or a taken CFG_READ
+    is less than 36 cycles old depends on timing, so the caller states it
+    for each CFG_WRITE.
+    """
+
+    def __init__(self, busy_keeps_low_half=True):
+        self.busy_keeps_low_half = busy_keeps_low_half
+        self.low_half = None
+
+    def reset(self):
+        self.low_half = None
+
+    def data(self, low_half):
+        self.low_half = low_half & HALF_MASK
+        return OK, None
+
+    def write(self, table, address, high_half, no_credit=False, credit_out=False, read_quiet=False):
+        """Returns the status and the broadcast (table, address, word), or None."""
+        if self.low_half is None or not address_exists(table, address):
+            self.low_half = None
+            return REJECTED, None
+
+        # Refused writes keep the low half for their repeat
+        map_write = table == REGISTER_TABLE and address == MAP_REGISTER
+        if no_credit or (map_write and (credit_out or read_quiet)):
+            if not self.busy_keeps_low_half:
+                self.low_half = None
+            return BUSY, None
+
+        word = (high_half & HALF_MASK) << 64 | self.low_half
+        self.low_half = None
+        return OK, (table, address, word)
+
+    def read(self, table, address):
+        return (OK if address_exists(table, address) else REJECTED), None
