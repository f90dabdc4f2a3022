.. ============================================================================
.. carlow_lpm_14_make_signoff.rst  make signoff whole from a clean checkout
.. ============================================================================

======================================================
Top run 14: make signoff whole from a clean checkout
======================================================

``make signoff`` ran to its end as one target for the first time. It built
both levels from a clean checkout of commit d65afea, ran the sign-off
command whole on the partition and then on the top, and then every project
check. Both levels passed with the outline goals included, and every
project check passed. The command was::

   make signoff NUM_THREADS=12 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record

The run had the machine's 15 cores. Beside it, for its first 50 minutes,
ran the sign-off command's bench, mutant and coverage checks of the top's
new bench at two cores and the lowest priority, and a few short
simulations. ``runs/signoff.csv`` was renewed by ``--record``. The
partition's figures in it are unchanged from partition run 15, and the
top's are those of section 3.

1. Time of each part
====================

The parts took the times below, read from the time stamps of the target's
log. The whole target took 10,336 s.

.. table:: Parts of make signoff

   ================================  ========  ========  ==========
   Part                              Start     End       Minutes
   ================================  ========  ========  ==========
   Partition, synthesis to views     23:25     23:34     9
   Top, synthesis to GDS and DEFs    23:34     23:44     10
   Partition sign-off, whole         23:44     00:11     27
   Top sign-off, whole               00:11     01:43     92
   Project checks                    01:43     02:17     34
   ================================  ========  ========  ==========

The top's DRC over 828 windows ended 92 minutes into its run and set its
length. Flat timing in four sessions took 32 of the checks' 34 minutes.

2. Verdicts
===========

The two sign-off runs ended with these lines::

   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS lpm_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  drc          3 of 3 items passed, 5505 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS carlow_lpm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The die areas are 43,895 um2 for the partition against the goal of 44,000
um2 and 403,788 um2 for the top against 406,000 um2.

3. Figures
==========

The sign-off figures of both levels are given below, against top run 12.

.. table:: Sign-off figures

   ==============================  ===============  ===============  ===============
   Figure                          Partition        Top, run 12      Top, this run
   ==============================  ===============  ===============  ===============
   Setup at SS, ps                 +2.5             +2.8             +8.0
   Hold at FF, ps                  +8.4             +6.7             +11.7
   Port skew, ps                   19.4             35.1             26.8
   Clock skew, ps                  33.6             54.0             41.2
   Static drop, worst rail         0.54%            1.77%            1.76%
   DRC beyond stock                0                0                0
   Mutants, all and control        100%, 90.0%      90.0%, 85.0%     90.0%, 85.0%
   Die area, um2                   43,895           403,788          403,788
   Cells placed                    35,419           17,225           17,288
   ==============================  ===============  ===============  ===============

In the partition's run its own bench counts beside the top's, and it
caught all 30 mutants.

4. Project checks
=================

Every project check passed on the build. Their last lines read::

   SCAN SHIFT PASS  22 chains, 338 shift cycles
   SCAN SHIFT PASS  188 chains, 338 shift cycles
   RESET CHECK PASS  2 control outputs, 2 unknown before a reset of 2 cycles
   RESET CHECK PASS  8 control outputs, 8 unknown before a reset of 2 cycles
   PASS  hold         3.50% of the standard-cell area in 2311 hold cells, 181.6 um2 (target under 7%)
   PASS  slvt         11.7% of the standard cells, 4159 of 35419 (target at most 28%)
   PASS  utilization  63.0% of the core, cells, taps and macros, 27538 of 43717 um2 (target 62% +- 2)
   PASS  hold         4.91% of the standard-cell area in 1745 hold cells, 130.7 um2 (target under 7%)
   PASS  slvt         2.5% of the standard cells, 436 of 17288 (target at most 28%)
   FLOORPLAN CHECK PASSED
   PASS  inputs   maximum share  284.1 ps over 1920 pins of 8 copies, budget 400 ps leaves 370.0 ps
   PASS  response maximum share  232.5 ps over 688 pins of 8 copies, budget 300 ps leaves 270.0 ps
   PASS  return   maximum share   72.0 ps over 8 pins of 8 copies, budget 360 ps leaves 330.0 ps
   PASS  inputs   earliest arrival   41.2 ps, budget -10 ps asks at least 20.0 ps
   BUDGET CHECK PASSED
   PASS  setup/func/SS  worst 4.6 ps on 0 violating endpoints; inside the partitions 4.6 ps, top 8.1 ps, across partition pins 114.0 ps
   PASS  hold/func/FF  worst 11.7 ps on 0 violating endpoints; inside the partitions 12.9 ps, top 11.7 ps, across partition pins 48.4 ps
   PASS  hold/shift/SS  worst 35.2 ps on 0 violating endpoints; inside the partitions 35.2 ps, top 36.3 ps, across partition pins 122.4 ps
   PASS  hold/shift/FF  worst 11.7 ps on 0 violating endpoints; inside the partitions 14.6 ps, top 11.7 ps, across partition pins 58.1 ps
   PASS  clock/func/SS/block/all  insertion 393.9 to 517.8 ps (limit 646), skew 59.6 ps (limit 120) over 51305 sinks
   PASS  clock/func/FF/block/all  insertion 280.3 to 359.8 ps (limit 646), skew 35.5 ps (limit 120) over 51305 sinks
   PASS  carlow_lpm     1.76% static drop on the worst rail (target at most 2.0%)
   PASS  sum            2.30% from the bumps to the cells (target at most 3.0%)
   IR SPLIT CHECK PASSED

In each of the eight partitions the earliest SRAM leads the flops' mean by
8.6 ps at SS, against 10 ps. The block's skew at SS fell from 71.0 ps to
59.6 ps, since the request registers of column 1 no longer lead by 35 ps
(``carlow_lpm_13_port_skew.rst``). The shares check counts the router's own
hold cells too, which the final stage's report leaves out, so it reads
4.91% of the top's cell area where the final stage reads 4.65%. Its name
pattern missed the one hold cell that the ECO gave the kept crossing,
``hold_kept10811``. The pattern now takes it, and the check then read
1,746 hold cells and 130.8 um2 on this build, still 4.91%.

5. Hand-off views
=================

``make handoff`` ran at commit 0accf0a on a copy of this build, in a
checkout whose build folder pointed at the copy, and found every stage up
to date, so the views are those of the signed-off layout. It took 900 s,
most of it in the two flat sessions of the clock latency table, and its
lines read::

   PASS  handoff  9 views of lpm_partition in build/handoff/lpm_partition
   CLOCK LATENCY PASS
   PASS  handoff  lpm_partition placed 8 times in build/handoff/carlow_lpm/carlow_lpm.gds for 8 instances, the same cell as in build/handoff/lpm_partition/lpm_partition.gds
   PASS  handoff  10 views of carlow_lpm in build/handoff/carlow_lpm

``doc/clock_latency.rst`` was written from this run by ``make
clock_latency_doc``. It names commit 0accf0a, at which make found the
build of d65afea current. A make with another ``BUILD_DIR`` than the build's
own began to rebuild the partition from its floorplan and was stopped. Its
cause was not traced.

The gate-level runs of the sign-off command on this build, with the
benches of commit 0accf0a, read::

   lpm_partition   PASS  gatesim      20 of 20 items passed, 560 s
   carlow_lpm      PASS  gatesim      20 of 20 items passed, 353 s

6. Not checked
==============

The budget check reads the placed top, as the target runs it. The
partition's timing model was not yet held to its port budgets in all eight
placements at SS and FF on this build.

The benches in this run are those of commit d65afea. The benches and enable
checks that came after it (``mutants_2.rst``) passed the sign-off command's
bench, mutant and coverage checks by themselves, and its gate-level runs on
this build as section 5 gives. The DRC windows that the
sign-off command did not draw were not checked, and neither was glitch
power.
