.. ============================================================================
.. ci_time.rst  Test command with its parts side by side
.. ============================================================================

==========================================
CI time: the test command's parts in lanes
==========================================

1. Cause
========

The test command ``make ci`` ran its parts one after another. The last CI
run took 3,328 s against an aim of 30 minutes, and its log gives no time by
part. A run of the same layout on this machine took 71 minutes beside other
runs. In that run the sign-off command reported 562 s for the partition's
mutants and 1,642 s for the top's, the last of each level's function
checks, and 172 s and 93 s for the partition's and the top's early runs.
Each of these waited for the parts before it, although none of them reads
another's results.

The old layout ran the parts in the order below, with ``-j 8`` for every
sign-off run and four threads for the flow and for equivalence.

.. table:: Old layout, one part at a time

   =====  ====================  ===========================================================================
   Order  Part                  Steps
   =====  ====================  ===========================================================================
   1      ``ci-tools``          Presence of the synthesis, layout, simulation and equivalence tools
   2      ``ci-lock``           Locked limits
   3      ``ci-model``          Reference model's self-test
   4      ``ci-function``       Design, bench, mutants and coverage, partition then top
   5      ``ci-flow``           Top through its final stage with the partition first, then both placed DEFs
   6      ``ci-route``          Router violations and slack of both levels
   7      ``ci-route-bad``      Route check on its faulty input
   8      ``ci-equivalence``    Final netlist against the RTL, partition then top
   9      ``ci-early``          Early sign-off on the placed DEF, partition then top
   10     ``ci-floorplan``      Floorplan targets, partition then top
   11     ``ci-floorplan-bad``  Floorplan check on its faulty input
   12     ``ci-bumps``          Committed bumps against the top's grid
   13     ``ci-bumps-bad``      Bumps check on a moved bump
   14     ``ci-checks-bad``     Project checks and the budget check on their faulty inputs
   =====  ====================  ===========================================================================

2. Fix
======

``tests/ci.mk`` now splits the parts by level and runs them with make's own
parallelism. The tool check runs first, alone, and the rest then run in two
lanes side by side, whose cores add up to the machine's 15. The top's
function checks, the longest part, hold six cores for the whole run. The
other lane holds nine. Its first stage runs the flow, the partition's
function checks followed by the faulty inputs of the project checks, and
the short checks side by side. Its second stage starts when all of these
have ended, and runs both levels' early and floorplan checks together with
the other checks on the flow's products. The layout is given below, with
the cores of each part, which set the sign-off command's ``-j``, the flow's
and equivalence's ``NUM_THREADS`` and the project checks' threads. The rows
of a stage run side by side. The parts of a row run in turn, and those
joined by "and" run together.

.. table:: New layout, in two lanes

   ======  ======  ==========================================================================  =====
   Lane    Stage   Parts                                                                       Cores
   ======  ======  ==========================================================================  =====
   1       whole   ``ci-function-top``                                                         6
   2       first   ``ci-flow-partition``, ``ci-flow-top``                                      4
   2       first   ``ci-function-partition``, ``ci-checks-bad``                                4
   2       first   ``ci-lock``, ``ci-model``, ``ci-route-bad``, ``ci-floorplan-bad``           1
   2       second  ``ci-early-partition`` and ``ci-early-top``, three cores each               6
   2       second  ``ci-floorplan-partition`` and ``ci-floorplan-top``, then                   2
                   ``ci-equivalence-partition``, ``ci-equivalence-top``, then ``ci-route``
                   and ``ci-bumps``, then ``ci-bumps-bad``
   2       second  ``ci-budgets-bad``                                                          1
   ======  ======  ==========================================================================  =====

The faulty inputs of the project checks run two flat timing sessions side
by side with two threads each, so ``ci-checks-bad`` takes four cores. It
starts once the partition's function checks have freed them, and runs
beside the top's flow. The budget check's faulty input reads the top's
placed database, so it moved out of ``ci-checks-bad`` into a part of its
own, ``ci-budgets-bad``, after the top's flow.

Every make of a level rewrites that level's content stamps, and two makes
of one level side by side could read each other's half-written stamp and
start a stage again. The floorplan and equivalence parts therefore name
the flow's products as old files (``make -o``), so that make runs their
checks on the products as built and walks no stamp. Only the flow's parts
walk the stamps, one after the other.

Each part runs its steps in a make of its own, with the output in
``build/ci/logs/PART.log``, and adds its start, end, seconds and result to
``build/ci/times.tsv``. The run prints every part's log in the order of
the starts, then a table of the times with the whole run last, then the
last 30 lines of the log of every failed part. A failed part fails the
run, and the parts that depend on its files are listed as not run.

No check was dropped. The thread counts are the only change to the
commands of the checks, except that the moved-bump case must now fail with
the bumps check's own line and no longer passes on any failure.

3. Runs
=======

The light parts were run for real, pinned to two cores at nice 19, with
``make ci-tools ci-lock ci-model ci-route-bad ci-floorplan-bad`` and then
side by side with ``make -k -j 20 ci-tools ci-short-checks``. The parts
that read the flow's products were run with ``make -o ci-flow-partition
-o ci-flow-top ci-bumps ci-bumps-bad ci-checks-bad ci-budgets-bad``, which
keeps the flow's parts out, on copies of the partition's final netlist,
parasitics, chain file and views and of the top's placed database and
bumps from a build of both levels made earlier on 24 December. The times
are listed below.

.. table:: Parts run on two cores

   =====================  =======  ======
   Part                   Seconds  Result
   =====================  =======  ======
   ``ci-tools``           0        PASS
   ``ci-lock``            1        PASS
   ``ci-model``           16       PASS
   ``ci-route-bad``       1        PASS
   ``ci-floorplan-bad``   0        PASS
   ``ci-bumps``           0        PASS
   ``ci-bumps-bad``       0        PASS
   ``ci-checks-bad``      438      PASS
   ``ci-budgets-bad``     2        PASS
   =====================  =======  ======

``ci-checks-bad`` ran its two flat sessions at two threads each on the two
cores, and they took 417 s of its 438 s. With one thread each they had
taken 400 s in an earlier try on the same two cores. ``ci-lock`` printed
``LOCK N/A``, since this checkout has no locked files beside it to compare.

A failing part was seen to fail the run twice. First, ``make ci`` was run
with ``TOOL_COMMANDS`` naming a command that is not installed. The tool
check failed, the run stopped before any other part, and it ended as
follows::

   ci-tools                    2026-12-24T22:38:22Z  2026-12-24T22:38:22Z        0  FAIL
   ci-lock                     -                     -                           -  not run
   ...
   whole run                   2026-12-24T22:38:22Z  2026-12-24T22:38:22Z        0  FAIL

   Last lines of build/ci/logs/ci-tools.log:
   required command timingcheck is not installed
   CI FAILED

Second, the route check's faulty input was spoilt by two rows in its
pending list that named its violations and its setup slack. With
``make -k -j 20 ci-tools ci-short-checks``, the other short checks passed,
``ci-route-bad`` failed with ``the route check passed a bad route``, and
make ended with status 2. The rows were then taken out again, and the part
passed.

``make -n ci`` printed the steps of all 20 parts in an order that the
lanes allow and ended with status 0.

4. Whole run
============

The whole test command then ran in the new layout from a clean clone of
commit 7c34523, which adds the enable checks to both levels' function
parts, by ``.ci/run`` with an empty ``HOME`` and nothing else on the
machine. It passed in 1,605 s. Its table of times reads as below, in the
order of the parts' starts.

.. table:: Whole run of the test command at 7c34523

   ============================  =========  =========  =======  ======
   Part                          Start      End        Seconds  Result
   ============================  =========  =========  =======  ======
   ``ci-tools``                  02:24:08   02:24:08   0        PASS
   ``ci-lock``                   02:24:08   02:24:11   3        PASS
   ``ci-function-partition``     02:24:08   02:34:00   592      PASS
   ``ci-flow-partition``         02:24:08   02:34:07   599      PASS
   ``ci-function-top``           02:24:08   02:42:20   1,092    PASS
   ``ci-model``                  02:24:11   02:24:22   11       PASS
   ``ci-route-bad``              02:24:22   02:24:22   0        PASS
   ``ci-floorplan-bad``          02:24:22   02:24:23   1        PASS
   ``ci-checks-bad``             02:34:07   02:40:59   412      PASS
   ``ci-flow-top``               02:34:07   02:45:04   657      PASS
   ``ci-budgets-bad``            02:45:04   02:45:07   3        PASS
   ``ci-floorplan-partition``    02:45:04   02:45:11   7        PASS
   ``ci-floorplan-top``          02:45:04   02:45:12   8        PASS
   ``ci-early-top``              02:45:04   02:47:56   172      PASS
   ``ci-early-partition``        02:45:04   02:50:53   349      PASS
   ``ci-equivalence-partition``  02:45:12   02:45:37   25       PASS
   ``ci-equivalence-top``        02:45:37   02:45:43   6        PASS
   ``ci-bumps``                  02:45:43   02:45:43   0        PASS
   ``ci-route``                  02:45:43   02:45:44   1        PASS
   ``ci-bumps-bad``              02:45:44   02:45:44   0        PASS
   ============================  =========  =========  =======  ======

The flow of both levels sets the run's length, 1,256 s from the start to
the end of the top's flow, and the early checks of the second stage add
349 s after it. The top's function checks end before the top's flow and so
do not lengthen the run.

5. Before and after
===================

The before and after times are listed below. The time before is the CI
run of the sequential layout, which gave no time by part.

.. table:: Before and after

   ==========================  =======================  ================================
   Item                        Before                   After
   ==========================  =======================  ================================
   Whole CI run                3,328 s                  1,605 s
   Time by part                not recorded             ``build/ci/times.tsv``, printed
   Parts side by side          1                        up to 6, on 15 cores
   ==========================  =======================  ================================

6. Unchecked
============

The memory of the parts side by side was not measured, and the run above
is the only one of the new layout. The top's function checks and its early
run can overlap. They write to folders of their own, and whether the
sign-off command shares anything else between two runs of one level was
not checked. In an earlier run, the early sign-off started its layout
export in an OpenROAD session with ``-threads 0``, which the cores given
here do not bound.

A dry run of ``make signoff``, unlike one of ``make ci``, ran the sign-off
command for real on both levels. Its recipe line that looped over the levels
also held a make call, and make runs such a line even with ``-n``. Each
sign-off run now has a recipe line of its own (top run 17).

7. Release 1.1 parts
====================

Release 1.1 adds two parts. ``ci-function-eco`` runs the sign-off command's
lock, design, bench and coverage checks on the ECO's patched copy, the new
bench checks on release 1.0's RTL, which must fail, and the patched model's
self-test with its two faulty cases. It runs in lane 1 after the top's
function checks, on six cores. The ECO's mutants are left to its whole
sign-off, since they would add about 1,500 s. ``ci-change`` runs the
functional change on the top that the flow built, through routing and the
final stage, checks its router violations and slacks, proves its netlist
equal to the patched RTL and different from release 1.0's, and runs the
release sums check on a matching and an altered sum. It follows the top's
early sign-off in lane 2, on three cores.

A clean run of the test command at commit ba59b10, started by ``.ci/run``
with an empty ``HOME`` and at a lower priority beside a whole ``make
signoff`` of release 1.1, passed in 1,682 s. Its parts took the times
below.

.. table:: Parts of the release 1.1 run

   ============================  ========  ========  =======  ======
   Part                          Start     End       Seconds  Result
   ============================  ========  ========  =======  ======
   ``ci-flow-partition``         13:48:21  13:54:40  379      PASS
   ``ci-function-partition``     13:48:21  13:55:24  423      PASS
   ``ci-function-top``           13:48:21  14:12:02  1,421    PASS
   ``ci-checks-bad``             13:55:24  13:59:15  231      PASS
   ``ci-flow-top``               13:54:40  14:05:09  629      PASS
   ``ci-early-top``              14:05:09  14:10:28  319      PASS
   ``ci-early-partition``        14:05:09  14:13:34  505      PASS
   ``ci-budgets-bad``            14:05:09  14:07:34  145      PASS
   ``ci-equivalence-partition``  14:05:48  14:07:10  82       PASS
   ``ci-equivalence-top``        14:07:10  14:07:23  13       PASS
   ``ci-change``                 14:10:28  14:12:23  115      PASS
   ``ci-function-eco``           14:12:02  14:16:22  260      PASS
   Whole run                     13:48:20  14:16:22  1,682    PASS
   ============================  ========  ========  =======  ======

The short parts, each under 40 s, are left out of the table. The top's
function checks took 1,421 s against 1,092 s in the run of section 4, as
the sign-off run beside them shared the cores, and the ECO's function
checks then end the run.

A second clean run, at commit 63d2cb3 on an otherwise idle machine, passed
in 1,493 s. Its top's function checks took 1,169 s, the ECO's function
checks 273 s after them, and the functional change 131 s, which ended
before the partition's early sign-off, the last part, at 1,493 s.
