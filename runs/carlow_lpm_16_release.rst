.. ============================================================================
.. carlow_lpm_16_release.rst  Release 1.0, signed off with the release bars
.. ============================================================================

===========================
Top run 16: release 1.0
===========================

Release 1.0 is commit c0ba538. ``make signoff`` built both levels from a
clean checkout of it, ran the sign-off command whole with the release bars
on the partition and then on the top, and then every project check. The
command was::

   make signoff NUM_THREADS=12 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release

With ``--release`` the sign-off command runs every check, allows nothing
open, compares the main figures with ``runs/signoff.csv``, and counts only
the design's own bench for coverage and mutants. The record was not renewed
by this run, since a release run may not write it. The run had the
machine's 15 cores. Beside it ran ``make handoff`` on a second build of the
same commit, at low priority, from 06:12 to 06:38, and the sign-off's
bench, coverage and mutant checks of the partition at two threads from
about 07:50 to 08:20 (``mutants_3.rst``).

1. Time of each part
====================

The parts took the times below, read from the time stamps of the target's
log. The whole target took 143 minutes, against 172 for run 14, whose top
DRC ran longer.

.. table:: Parts of make signoff

   ================================  ========  ========  ==========
   Part                              Start     End       Minutes
   ================================  ========  ========  ==========
   Partition, synthesis to views     05:44     05:53     8
   Top, synthesis to GDS and DEFs    05:53     06:04     11
   Partition sign-off, release       06:04     06:29     25
   Top sign-off, release             06:29     07:43     73
   Project checks                    07:43     08:08     25
   ================================  ========  ========  ==========

The partition's database and views came out identical, byte for byte, to
those of run 14, and the top's final database identical to the one of the
rebuild in top run 15.

2. Verdicts
===========

The two sign-off runs ended with these lines::

   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lpm_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 4401 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS carlow_lpm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The make log holds no FAIL line and no error of make. Its exit status was
not kept, since the log was written through a pipe.

3. Figures
==========

The sign-off figures of both levels are given below, against run 14.

.. table:: Sign-off figures

   ==============================  ===============  ===============  ===============
   Figure                          Partition        Top, run 14      Top, this run
   ==============================  ===============  ===============  ===============
   Setup at SS, ps                 +2.5             +8.0             +8.0
   Hold at FF, ps                  +8.4             +11.7            +11.7
   Port skew, ps                   19.4             26.8             26.8
   Clock skew, ps                  33.6             41.2             41.2
   Static drop, worst rail         0.54%            1.76%            1.76%
   DRC beyond stock                0                0                0
   Mutants, all and control        96.7%, 90.0%     90.0%, 85.0%     90.0%, 85.0%
   Power at TT, mW                 128.4            1,048.6          1,047.0
   Die area, um2                   43,895           403,788          403,788
   Cells placed                    35,419           17,288           17,288
   ==============================  ===============  ===============  ===============

At a release only the design's own bench counts for mutants. At the
partition that is the top's bench, which leaves partition mutant 5 alive,
while the partition's bench catches it (``mutants_3.rst``). Run 14 counted
both benches there and read 100%. The power figures moved by 0.2% with the
benches' activity.

4. Project checks
=================

Every project check passed on the build. Their last lines read::

   SCAN SHIFT PASS  22 chains, 338 shift cycles
   RESET CHECK PASS  2 control outputs, 2 unknown before a reset of 2 cycles
   PASS  hold         3.50% of the standard-cell area in 2311 hold cells, 181.6 um2 (target under 7%)
   PASS  slvt         11.7% of the standard cells, 4159 of 35419 (target at most 28%)
   PASS  utilization  63.0% of the core, cells, taps and macros, 27538 of 43717 um2 (target 62% +- 2)
   FLOORPLAN CHECK PASSED
   SCAN SHIFT PASS  188 chains, 338 shift cycles
   RESET CHECK PASS  8 control outputs, 8 unknown before a reset of 2 cycles
   PASS  hold         4.91% of the standard-cell area in 1746 hold cells, 130.8 um2 (target under 7%)
   PASS  slvt         2.5% of the standard cells, 436 of 17288 (target at most 28%)
   FLOORPLAN CHECK PASSED
   PASS  inputs   maximum share  284.1 ps over 1920 pins of 8 copies, budget 400 ps leaves 370.0 ps
   PASS  response maximum share  232.5 ps over 688 pins of 8 copies, budget 300 ps leaves 270.0 ps
   PASS  return   maximum share   72.0 ps over 8 pins of 8 copies, budget 360 ps leaves 330.0 ps
   PASS  inputs   earliest arrival   41.2 ps, budget -10 ps asks at least 20.0 ps
   BUDGET CHECK PASSED
   MODEL BUDGET CHECK PASSED at slow
   MODEL BUDGET CHECK PASSED at fast
   PASS  setup/func/SS  worst 4.6 ps on 0 violating endpoints; inside the partitions 4.6 ps, top 8.1 ps, across partition pins 114.0 ps
   PASS  hold/func/SS  worst 32.0 ps on 0 violating endpoints; inside the partitions 32.0 ps, top 36.3 ps, across partition pins 100.7 ps
   PASS  hold/func/FF  worst 11.7 ps on 0 violating endpoints; inside the partitions 12.9 ps, top 11.7 ps, across partition pins 48.4 ps
   PASS  hold/shift/SS  worst 35.2 ps on 0 violating endpoints; inside the partitions 35.2 ps, top 36.3 ps, across partition pins 122.4 ps
   PASS  hold/shift/FF  worst 11.7 ps on 0 violating endpoints; inside the partitions 14.6 ps, top 11.7 ps, across partition pins 57.5 ps
   PASS  clock/func/SS/block/all  insertion 393.9 to 517.8 ps (limit 646), skew 59.6 ps (limit 120) over 51305 sinks
   PASS  clock/func/FF/block/all  insertion 280.3 to 359.8 ps (limit 646), skew 35.5 ps (limit 120) over 51305 sinks
   PASS  carlow_lpm     1.76% static drop on the worst rail (target at most 2.0%)
   PASS  sum            2.30% from the bumps to the cells (target at most 3.0%)
   IR SPLIT CHECK PASSED

5. Partition timing views and their budgets
===========================================

The model budget check read the partition's views of SS and FF on the
routed top, each in a session of its corner, at all 8 copies, and passed
all 96 of its lines. The least margin of each check over the eight
placements is given below, in ps.

.. table:: Least margin of the views against the budgets

   ================  ======  ==========================  ======  ==========================
   Check             SS      Pin                         FF      Pin
   ================  ======  ==========================  ======  ==========================
   Inputs, setup     5.1     pipe 2, ``cfg_data[71]``    99.0    pipe 1, ``cfg_data[96]``
   Inputs, hold      71.7    pipe 0, ``cfg_data[0]``     35.0    pipe 0, ``cfg_data[0]``
   rsp, setup        148.2   pipe 6, ``rsp[19]``         277.2   pipe 6, ``rsp[19]``
   rsp, hold         88.9    pipe 3, ``rsp[18]``         18.5    pipe 7, ``rsp[93]``
   cfg_done, setup   144.9   pipe 1                      249.1   pipe 2
   cfg_done, hold    122.5   pipe 6                      33.7    pipe 6
   ================  ======  ==========================  ======  ==========================

The inputs' setup lines at SS read::

   Mean clock arrival of the partition at slow: 213.0 ps
   PASS  slow g_pipe[0].u_partition    inputs setup   least margin    7.9 ps at cfg_data[16]     over 220 pins
   PASS  slow g_pipe[1].u_partition    inputs setup   least margin    5.3 ps at cfg_address[4]   over 220 pins
   PASS  slow g_pipe[2].u_partition    inputs setup   least margin    5.1 ps at cfg_data[71]     over 220 pins
   PASS  slow g_pipe[3].u_partition    inputs setup   least margin    5.1 ps at cfg_data[71]     over 220 pins
   PASS  slow g_pipe[4].u_partition    inputs setup   least margin    6.8 ps at cfg_data[67]     over 220 pins
   PASS  slow g_pipe[5].u_partition    inputs setup   least margin    6.7 ps at cfg_data[67]     over 220 pins
   PASS  slow g_pipe[6].u_partition    inputs setup   least margin    8.7 ps at cfg_data[71]     over 220 pins
   PASS  slow g_pipe[7].u_partition    inputs setup   least margin    8.7 ps at cfg_data[71]     over 220 pins
   MODEL BUDGET CHECK PASSED at slow
   Mean clock arrival of the partition at fast: 138.2 ps
   MODEL BUDGET CHECK PASSED at fast

6. Hand-off views
=================

``make handoff`` ran in the same checkout after the target, on its build,
with four threads, and took 16 minutes. It built every view of both levels
and the clock latency table, whose 96 group lines all passed, and ended
with these lines::

   PASS  latency/SS/block/all_sinks  insertion 393.9 to 517.8 ps (limit 646), skew 59.6 ps (limit 120) over 51305 sinks
   PASS  latency/FF/block/all_sinks  insertion 280.3 to 359.8 ps (limit 646), skew 35.5 ps (limit 120) over 51305 sinks
   PASS  handoff  9 views of lpm_partition in build/handoff/lpm_partition
   PASS  handoff  lpm_partition placed 8 times in build/handoff/carlow_lpm/carlow_lpm.gds for 8 instances, the same cell as in build/handoff/lpm_partition/lpm_partition.gds
   PASS  handoff  10 views of carlow_lpm in build/handoff/carlow_lpm

The earliest SRAM group of each partition leads its flops' mean by 8.6 ps
at SS, against 10 ps. The clock latency table in the integration notes is
the one this run wrote, and differs from the one of run 14 only in the
commit that it names.

7. Completion criteria
======================

The block's four completion criteria and their state on this build are
given below.

.. table:: Completion criteria

   ==================================================================  ======  ================================================
   Criterion                                                           State   Evidence
   ==================================================================  ======  ================================================
   Sign-off of the partition and the top                               Met     Section 2, with the release bars
   Flat timing on extracted wires, setup at SS, hold at SS and FF      Met     Section 4, both modes
   Clock report per partition instance and SRAM group                  Met     Section 4 and the clock latency table
   Both GDS, the partition's timing model and budgets, latency table   Met     Sections 5 and 6
   ==================================================================  ======  ================================================

8. Not checked
==============

The typical corner was not judged by the project's checks, only by the
sign-off command. Partition mutant 5 survives the top's bench at a release
and is caught by the partition's bench. The DRC windows, glitch power and
the typical-only SRAM model stand as the integration notes give them. The
exit status of the target was not kept.
