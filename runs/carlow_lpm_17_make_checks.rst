.. ============================================================================
.. carlow_lpm_17_make_checks.rst  Make rules and checks on release 1.0's build
.. ============================================================================

========================================================================
Top run 17: exit status, build folders, dry runs, drivers and clock edge
========================================================================

Five faults of the make rules and the project's checks were found after
release 1.0, and each was traced on a copy of that release's build. The
only stages run on the design were the ECO stages and those behind them in
section 4, whose products match the release's. The design, its
constraints and the flow's settings are unchanged.

1. Exit status of make signoff
==============================

Release 1.0's ``make signoff`` was run through a pipe that stamped the time
on each line, and its exit status was lost (the record "Top run 16:
release 1.0", section 2). ``make signoff_log`` now runs the whole target
with a time stamp on each line into ``build/signoff/make_signoff.log`` and
keeps the exit status in ``build/signoff/make_signoff.status``, beside the
commit, the settings of the command line and the start and end times. The
status file is begun before the run, so a run that was stopped leaves one
without an end and status. A failed step of ``make signoff`` no longer
stops the rest and is listed in ``build/signoff/failed_steps.txt``.

It was run once with ``false`` in the place of the sign-off command and the
bumps check in the place of the level and top checks, on a copy of the
build without the partition's bumps file. It ended in 2 s, failed as it
must, and wrote::

   command  make signoff NUM_THREADS=3 TOP_CHECKS=check_bumps LEVEL_CHECKS=check_bumps SIGNOFF=false BUILD_DIR=build/other
   commit   52d1704-dirty
   start    2026-12-25T12:06:38Z
   end      2026-12-25T12:06:40Z
   status   2

The log ended with the list of the failed steps (the two sign-off runs,
the partition's checks and the IR split) and the line
``make signoff exit status 2``. The whole target was not run this way.

2. Make with another build folder
=================================

A make with another ``BUILD_DIR`` began to rebuild from the partition's
floorplan (the record "Top run 14", section 5). The content stamps held
the build folder's own path in the sums of the partition's netlist, views
and GDS and in the library and LEF settings. The partition's netlist stamp
therefore changed under any other name, and so did the top's synthesis,
floorplan and GDS stamps::

   < 17dcc941a64502902b310536e4814b67  build/lpm_partition/1_synth.v
   > 17dcc941a64502902b310536e4814b67  /var/cache/carlow-lpm/makefix/before/lpm_partition/1_synth.v

The stamps now write a path in the build folder as under ``build/``, its
default name. Stamps of a build under ``build/`` are byte for byte as
before, so the change makes no stage run again there. A build made under
another name before the change runs once more from the partition's
floorplan and the top's synthesis, as any make under that name did.

The dry run ``make -n LEVEL=carlow_lpm gds``, with the dry runs of section
3 in place, was made on copies of release 1.0's build under their own name
and under others, before and after the change. The copies under another
name were fresh for each run.

.. table:: Tool sessions listed by make -n LEVEL=carlow_lpm gds

   ==============================================  =======  =====
   Build folder                                    Before   After
   ==============================================  =======  =====
   ``build``, its own name                         0        0
   Another name, absolute path                     42       0
   Another name, relative path (``build/other``)   not run  0
   ==============================================  =======  =====

The 42 sessions were the partition from its floorplan to its views and
GDS, and the top from synthesis to its GDS.

3. Dry runs
===========

A dry run could not show what a run would do, for three causes.

The stamps' rules ran only in a real run, so ``make -n`` took every stamp
as changed and listed all 43 tool sessions of both levels on a build that
was current. The stamps' rules are now marked to run in a dry run too. A
dry run writes only a stamp whose content changed, and writes no new one.
It sums the files as they stand, so a stage behind a file that another
stage would first write is shown only if that file already differs.

GNU make 4.4 reads a group of targets anew after a dry run prints its
recipe, and then showed no stage behind the scan stitch, the detailed
placement, the final stage or the abstract. A dry run now takes those
targets one by one, and may print their session more than once.

``make -n signoff`` ran the sign-off command for real, because the sign-off
runs stood on one recipe line with the checks' makes, which a dry run
executes. With ``false`` in the place of the sign-off command the dry run
printed the run lines from the command itself. ``make -n ci`` wrote the
logs ``bumps_bad.log`` and ``bad_flat.log`` and failed in
``check_flat_bad``, whose error it ignored. Each sign-off run now stands on
a line of its own, and a step that expects a check's make to fail gives
that make alone in a dry run. Traced with ``strace``, ``make -n signoff``,
``make -n ci``, ``make -n handoff`` and ``make -n signoff_log`` started no
sign-off, layout, simulation or timing tool and wrote no file on the copy
of the release build. ``make -n ci`` on an empty build folder passed and
wrote nothing either.

4. Drivers shared by two partitions
===================================

The top's ECO sizes the driver of each partition input whose setup arc at
SS leaves less than 5 ps of the input budget, pin by pin. The netlist of
release 1.0 (``make LEVEL=carlow_lpm partition_drivers``) gives 1,417
drivers for the 1,920 partition inputs that the ECO reads::

   DRIVERS 1417 for 1920 partition input pins, 503 of them drive more than one

Each of the 503 drives the same pin of both partitions of one column
(``cfg_data`` 445, ``cfg_address`` 43, ``cfg_table`` 8, ``rst_n`` 4 and
``cfg_valid`` 3), and every request pin has a driver of its own. Such a
driver could take two sizes in one round, once for each partition. A
replay of the top's ECO up to the sizing, at 3 threads on the release's
routed database, gave the release's lines and the four resized drivers::

   Surplus hold cells removed 756
   PROBE round 1 pin g_pipe[0].u_partition/cfg_data[71] arc 83.359 driver _09284_/Y INVx1_ASAP7_75t_R -> INVx2_ASAP7_75t_R
   PROBE round 1 pin g_pipe[2].u_partition/cfg_data[16] arc 82.436 driver _09565_/Y INVx1_ASAP7_75t_R -> INVx2_ASAP7_75t_R
   PROBE round 1 pin g_pipe[4].u_partition/cfg_data[22] arc 85.177 driver _09907_/Y INVx1_ASAP7_75t_L -> INVx2_ASAP7_75t_L
   PROBE round 1 pin g_pipe[4].u_partition/cfg_data[71] arc 87.169 driver load_slew4618/Y BUFx2_ASAP7_75t_L -> BUFx3_ASAP7_75t_L
   Partition inputs, round 1: 4 setup arcs over 82.0 ps, 4 drivers resized

All four are shared, and each was sized once, since the other partition's
arc was within the limit after the first size. A driver now takes one size
a round, and the next round reads its arcs again.

The changed script changes both levels' ECO stamps, so the next make of a
build of release 1.0 runs both ECO stages, both final stages, the
partition's views and both GDS again. That make was run on a copy of the
release's build at 3 threads, and took 4.1 minutes for the partition's
ECO, 1.0 for its final stage, views and GDS, 3.3 for the top's ECO and 2.0
for its final stage and GDS. Its products against the release's are given
below. The logs differ only in paths, thread count and run times.

.. table:: Products of the make after the ECO script's change

   =========================================  =========================================
   Product                                    Against release 1.0
   =========================================  =========================================
   ECO and final databases, both levels       byte for byte the same
   Final DEF, netlist and SDC, both levels    byte for byte the same
   Partition's LEF and three Liberty views    byte for byte the same
   Partition's SPEF                           byte for byte the same
   Top's SPEF                                 the same but for its date line
   GDS, both levels                           the same but for the dates of the library
                                              and its cells
   =========================================  =========================================

5. Clock edge of the model budget check
=======================================

The model budget check counted the partition's port budgets from its mean
clock arrival with an ideal edge at ``clk``, while each copy's clock pin in
the top has the transition of the top's tree, which the view's arcs take
in. The check now reads the transitions at each copy's clock pin in a first
session of the routed top, and takes the partition's mean arrival again
with them::

   CLOCK PIN slow g_pipe[0].u_partition rise 12.169 11.829 fall 14.263 13.978
   MEAN ARRIVAL slow 213.012
   COPY ARRIVAL slow g_pipe[0].u_partition 215.913 with 12.2 ps rising at clk

The mean moves by 2.9 ps at SS and 1.5 ps at FF, which input setup and
output hold lose and input hold and output setup gain. The least margins
on release 1.0's build, before and after, are given below.

.. table:: Least margin of the views over the eight copies, in ps

   ================  ======  ======  ==========================  ======  ======
   Check             SS      SS      Pin after, SS               FF      FF
                     before  after                               before  after
   ================  ======  ======  ==========================  ======  ======
   Inputs, setup     5.1     2.2     pipe 3, ``cfg_data[71]``    99.0    97.5
   Inputs, hold      71.7    74.6    pipe 0, ``cfg_data[0]``     35.0    36.6
   rsp, setup        148.2   151.0   pipe 6, ``rsp[19]``         277.2   278.7
   rsp, hold         88.9    86.1    pipe 3, ``rsp[18]``         18.5    17.0
   cfg_done, setup   144.9   147.8   pipe 1                      249.1   250.6
   cfg_done, hold    122.5   119.6   pipe 6                      33.7    32.3
   ================  ======  ======  ==========================  ======  ======

The check passes at both corners. The check with its faulty input budget
still fails, and a new faulty input, the partition's arrival with an ideal
edge alone, fails with its own line::

   FAIL  no mean clock arrival of the partition for g_pipe[0].u_partition at slow in tests/cases/check_model_budgets/ideal_edge_only.log

6. Open and not checked
=======================

The top's ECO still counts its 5 ps floor from the mean arrival with an
ideal edge, which the check now reads 2.9 ps later at SS, so the least
input setup margin is 2.2 ps, not the 5 ps that the ECO aims at. Taking
the clock edge into the ECO would change its sizing and the top's
database, so it was left for a later build.

No whole ``make signoff`` ran with these changes, and ``make signoff_log``
ran only with the stand-ins of section 1. The dry runs were checked on
builds that were current and on empty build folders, not on one whose
sources had changed part of the way. The partition's view was checked at
SS and FF only, as before.
