.. ============================================================================
.. carlow_lpm_19_release_1_1.rst  Release 1.1, the decoder ECO signed off
.. ============================================================================

==============================
Top run 19: release 1.1
==============================

Release 1.1 is commit 08f3248. It is release 1.0, commit c0ba538, with one
change to the configuration decoder: a ``CFG_WRITE`` answered ``BUSY`` keeps
the loaded low half, so the refused write can be repeated with its
``CFG_WRITE`` beat alone (the interface specification, section 7.2). The
change was made as an ECO on release 1.0's routed top. ``make signoff``
rebuilt release 1.0 from a clean checkout of commit 08f3248, made the ECO,
ran the sign-off command whole with the release bars on the partition and on
the ECO's top, and then every project check. The command was::

   make signoff_log NUM_THREADS=12 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--release

``make signoff_log`` runs ``make signoff`` with the time on each line of its
log, ``build/signoff/make_signoff.log``, and writes the exit status with the
commit and the start and end times into ``make_signoff.status``. The test
command ran beside it on a second clean checkout, at a lower priority, from
13:48 to 14:16 (``ci_time.rst``, section 7). The partition's hand-off views
and their timing check ran beside it, at a lower priority, from 14:22 to
14:43.

1. Cause and change
===================

Release 1.0 consumed the low half on every ``CFG_WRITE``, so software had to
send a refused write again with both beats. The change alters the next
state of one register, ``u_config_decoder.data_flag_q``, which now stays
set when the write is answered ``BUSY``. Release 1.0's RTL, model and
benches stay as they are, and the script changes made since rebuild its
databases unchanged but for dates (section 3). The RTL, model and bench
changes are patches
in ``eco/``, which make applies to a copy of the sources, and the ECO is the
top's make variant ``release_1_1`` (the plan, section 12).

The functional change stage synthesized the patched RTL and took the data
flag's fan-in cone from that netlist, back to registers and ports. The new
cone holds 28 gates and 42 leaves, since ``BUSY`` depends on the credit
counts, the read quiet counter and the request's table and address bits.
The stage added the 28 gates to release 1.0's final database, joined them
to the nets of the leaf registers, connected the flag's D pin to the new
cone and removed the one gate of the old cone that then drove nothing,
``_13821_``. The other ten gates of the old cone also serve the decoder's
verdict and credits and stayed. The new cells were legalized with every
start cell locked, the 72 nets whose pins changed were routed again, with no
router violation, and no endpoint was short on the extracted wires, so the
repair added nothing. The stage took 45 s at 8 threads in a first run on a
copy of release 1.0's build and 32 s at 12 threads in this one, and both
wrote the same final database, byte for byte.

Among the leaves are the request registers of pipe 0, whose nets the top
keeps from repair as partition crossings. The stage released each such net
for the connection and kept it again.

2. Time of each part
====================

The parts took the times below, read from the time stamps of the log.

.. table:: Parts of make signoff

   ===============================================  ========  ========  ==========
   Part                                             Start     End       Minutes
   ===============================================  ========  ========  ==========
   Release 1.0, both levels to GDS                  13:43     13:55     12
   ECO, synthesis to GDS, and the DEFs              13:55     13:57     2
   Release 1.0 sums                                 13:57     13:58     1
   Partition sign-off, release                      13:58     14:20     22
   ECO top sign-off, release                        14:20     15:30     70
   Project checks                                   15:30     15:55     25
   ===============================================  ========  ========  ==========

The whole target took 2 h 12 min, against 2 h 23 min for release 1.0 (top
run 16). The top's DRC took 4,176 s of its sign-off, over 828 windows of
the die.

3. Verdicts
===========

The release 1.0 sums check passed all 16 files, with the dates of the GDS
and the SPEF left out. Both levels of release 1.0 were rebuilt equal to the
build of commit c0ba538 in every other byte::

   PASS  release  16 files equal to release 1.0's

The two sign-off runs ended with these lines::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lpm_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  frozen       7 of 7 items passed, 415 s
   PASS  drc          3 of 3 items passed, 4176 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS carlow_lpm_eco: 31 passed; not applicable: antenna, rebuilt, faults

The make signoff status file reads::

   command  make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14 NUM_THREADS=12
   commit   08f3248
   start    2026-12-25T13:43:23Z
   end      2026-12-25T15:55:33Z
   status   0

and the log ends with ``make signoff exit status 0``. No step was listed in
``failed_steps.txt``.

4. Figures before and after
===========================

The top's figures of release 1.0's sign-off (top run 16) and of the ECO's
sign-off are listed below. The partition is release 1.0's, and its figures
did not change.

.. table:: Top before and after the ECO

   ====================================  ==============  ==============
   Figure                                Release 1.0     Release 1.1
   ====================================  ==============  ==============
   Setup at SS, sign-off                 +8.0 ps         +8.0 ps
   Hold at FF, sign-off                  +11.7 ps        +11.7 ps
   Port skew, sign-off                   26.8 ps         26.8 ps
   Clock skew, sign-off                  41.2 ps         41.2 ps
   Static drop from the bumps            1.76%           1.76%
   Power on the workload, TT             1,047.0 mW      1,048.2 mW
   DRC stock markers                     529,020         529,064
   Cells at synthesis                    8,434           8,465
   Placed cells                          17,288          17,315
   Cell area                             2,662.2 um2     2,664.6 um2
   Wire length                           885,687 um      887,309 um
   Vias                                  235,478         235,941
   Flat setup at SS                      +4.6 ps         +4.6 ps
   Flat hold at SS and FF                +32.0, +11.7    +32.0, +11.7
   Block skew at SS, flat                59.6 ps         59.6 ps
   Insertion at most, SS, flat           517.8 ps        517.8 ps
   SRAM lead, SS, flat                   8.6 ps          8.6 ps
   ====================================  ==============  ==============

The power is that of the workload run, which in release 1.1 holds a second
window with one-beat repeats, so it is no figure of the layout alone. The
44 more stock markers lie in rules that stock blocks break too, and where
they lie was not looked at. The frozen table found the figures below,
against the goals of the ECO's configuration.

.. table:: Cost of the change

   ===================  ========  ====
   Figure               Measured  Goal
   ===================  ========  ====
   Cells added          28        40
   Cells removed        1         15
   Cells resized        0         10
   Start cells moved    0         0
   Nets routed again    85        120
   ===================  ========  ====

The router counts 85 nets routed again, against the 72 whose wires the
stage removed, since it also moved the wires of 13 neighbouring nets.

5. Project checks
=================

Every project check passed on this build. The partition's checks ran on
its release 1.0 layout, the floorplan and placed port budget checks on
release 1.0's placed top, whose placement the ECO keeps, and the others on
the ECO's top. Their summary lines are listed below.

.. table:: Project checks of release 1.1

   ===========================  ==========================================================================
   Check                        Result
   ===========================  ==========================================================================
   Release 1.0 sums             16 files equal to release 1.0's
   Scan shift, partition        22 chains, 338 shift cycles
   Scan shift, top              188 chains through the partitions, 338 shift cycles
   Reset, partition and top     2 and 8 control outputs known and low for 48 cycles
   Shares, partition            hold cells 3.50%, SLVT 11.7%, utilization 63.0%
   Shares, top                  hold cells 4.91%, SLVT 2.5%, of 17,315 cells
   Floorplan, both levels       passed
   Placed port budgets          passed
   Model budgets                least 2.2 ps at SS (pipe 3 ``cfg_data[71]`` setup), 17.0 ps at FF
                                (pipe 7 ``rsp[93]`` hold)
   Flat timing                  setup +4.6 ps at SS, hold +32.0 ps at SS and +11.7 ps at FF
   Clock report                 insertion 393.9 to 517.8 ps at SS, block skew 59.6 ps
   Static drop split            0.54% and 1.76%, 2.30% in all
   ===========================  ==========================================================================

The model budget check is the one of top run 17, with each copy's clock
transition counted. Its least margins at SS and FF equal those that top run
17 read on release 1.0's build, although the cone added loads to the
request nets of pipe 0. The other lines were not compared one by one.

6. Findings of release 1.0's review
===================================

The findings of release 1.0's review and the run or test that closes each
are listed below. The design review, section 3, gives their fixes.

.. table:: Findings and their runs

   ====  ==================================================================================
   No.   Run or test
   ====  ==================================================================================
   F1    The README names each release by its commit and claims no tag
   F2    This run, by ``make signoff_log``, kept its exit status in ``make_signoff.status``
   F3    ``check_handoff_timing`` on the views of this build (section 7), top run 18
   F4    The views carry sign-off's SPEF of each corner, copied by ``make handoff``
   F5    A dry run on a copy of release 1.0's build under another name, top run 17
   F6    ``make partition_drivers`` and a replay of the top's ECO, top run 17
   F7    ``check_model_budgets`` of this run, counted with each copy's clock transition
   F8    ``make -n signoff`` under strace, top run 17
   F9    The integration notes take every figure from this run
   ====  ==================================================================================

7. Hand-off views
=================

``make handoff NUM_THREADS=4 CHECK_THREADS=3`` ran on this build from
16:00 to 16:36, in the same checkout moved to commit a2044c9. The commits
after 08f3248 change only the hand-off and picture rules of
``scripts/checks.mk``, the test command, the documents and the records, and
no stamp of the flow. At 08f3248 the hand-off still took the top's views
from release 1.0's layout, and a2044c9 takes them from the ECO's. The
partition's views had been built at 08f3248 beside the top's sign-off, and
were found unchanged. Both levels' views were built, 15 of the partition
and 16 of the top with its clock latency table, and the target ended with
status 0::

   PASS  handoff  15 views of lpm_partition in build/handoff/lpm_partition
   PASS  handoff  16 views of carlow_lpm in build/handoff/carlow_lpm
   HANDOFF TIMING PASSED lpm_partition/func/SS
   HANDOFF TIMING FAILED lpm_partition/shift/SS, 19 line(s)
   PENDING  handoff  the shift views of lpm_partition stand in signoff/pending as handoff_shift
   HANDOFF TIMING PASSED carlow_lpm/func/SS
   HANDOFF TIMING PASSED carlow_lpm/shift/FF

Every ``func`` session of both levels and every ``shift`` session of the
top passed at SS, TT and FF, with no endpoint more than 0.001 ps from
sign-off's slack. The partition's ``shift`` sessions differ as in top run
18 and stand as pending. The top's views give ``req`` setup +34.2 ps and
``rsp`` setup +52.6 ps at SS, and ``req`` hold +23.0 ps and ``rsp`` hold
+53.0 ps at FF. At FF the register of reference is now
``u_config_broadcast.data_q[266]``, since the mean arrival moved by
0.004 ps.

The clock tree is frozen, and the clock latency table of release 1.1
equals release 1.0's in every figure but two, both of pipe 0's node banks.
The latest arrival of the outer node banks at SS moved from 498.2 ps to
498.3 ps, and the earliest of the pin-side node banks at FF from 303.5 ps
to 303.6 ps. The extracted capacitance of the top's clock wire to
partition 0 grew by 0.6%, from 1.110 fF to 1.117 fF, as
the rerouted nets beside it changed, and the two figures crossed a
rounding step. The table's run line records the commit of the checkout
in which ``make handoff`` ran, so its commit was set to 08f3248, the
commit of the build, before the table was written.

8. Not checked
==============

The 44 more DRC stock markers of the top were not located. The ECO's
mutants at a release count its own bench alone, 28 of 30 and 17 of 20,
and were run only in its whole sign-off, not in CI. The partition's
``shift`` hand-off views still differ from sign-off (``handoff_shift`` in
the pending list). The flat timing, the clock report and the partition's
Liberty views rest on the partition's own extraction, which top run 18
found 1.5 ps more optimistic in flat setup than sign-off's. The ECO's
repair was not exercised, since no endpoint was short. The typical corner
is judged by sign-off alone.
