.. ============================================================================
.. carlow_lpm_12_signoff.rst  Whole sign-off of the top on partition run 14
.. ============================================================================

================================================
Top run 12: whole sign-off on partition run 14
================================================

1. Builds
=========

The top was built three times on the partition of run 14, whose final DEF,
GDS and views stayed the same in all three. Each build ran from synthesis
to GDS, since the partition's views were written anew each time.

- Commit 3ac1013, from a clean checkout by ``make signoff``. The top had no
  slew repair of its kept nets.
- Commit dff2a51, with the ECO's slew repair of kept nets of top run 11.
- Commit 72e8a3c, with that repair repeated up to three rounds.

The flow's final stage read the same timing in all three builds::

   Setup slack at slow     2.7 ps
   Hold slack at fast      6.7 ps
   Hold slack at slow     35.0 ps
   Cells 17225, area 2658 um2: LVT 19.7%, RVT 77.4%, SLVT 2.8%
   Hold cells 1553, 120.5 um2, 4.53% of the cell area

Against top run 9 (setup +4.0 ps and hold +10.7 ps in the flow) the top
lost 1.3 ps of setup and 4.0 ps of hold at FF, both on paths of the top's
own registers. The partition's flops now spread over 32.3 ps at SS instead
of 23.6 ps, and the block's skew at SS in the final stage rose from 57.6 ps
to 72.6 ps with it. The paths behind the lower hold slack were not traced.

2. Slew on the scan crossings
=============================

The sign-off of 3ac1013 read two crossings over the slew limit, which the
pending list then held::

   fail slew/func/SS: 2 pins over; worst _11741_/A 0.3369 ns (at most 0.32), scan_out_2_far1614/A 0.3212 ns (at most 0.32)

The build of dff2a51 repaired both with two buffers. Legalising them moved
cells of a neighbouring crossing, whose net was routed again, and sign-off
then read a new miss::

   fail slew/func/SS: 1 pins over; worst scan_out_22_far1698/A 0.3776 ns (at most 0.32)

The flow's final report showed the same edge (377.59 ps), but its checks
judge only slack and router violations. The ECO now repeats the repair of
kept nets until none is over the limit, for at most three rounds (commit
72e8a3c). Its log reads::

   Kept nets over the slew limit in round 1 2
   Kept nets repaired 2, with 2 buffers
   Kept nets over the slew limit in round 2 1
   Kept nets repaired 1, with 1 buffers
   Kept nets over the slew limit in round 3 0

3. Sign-off
===========

The top of 72e8a3c was streamed with the GDS of the partition's signed-off
run (partition run 15), whose final DEF and views it shares, and the
sign-off command ran whole on it from commit f14c33d with ``--record`` and
12 cores. The partition's whole run lay under ``build/signoff``, so the top
counted each partition with its 128.6 mW and the levels check found it.
Every check passed, and the top is signed off. The run took 95 minutes,
63 of them in DRC over 828 windows of the die. Its lines read::

   PASS  lvs          7 of 7 items passed, 1748 s
   PASS  electrical   13 of 13 items passed, 1976 s
   PASS  slack        36 of 36 items passed, 1976 s
   PASS  clocks       10 of 10 items passed, 2455 s
   PASS  ir           2 of 2 items passed, 2702 s
   PASS  routing      6 of 6 items passed, 3119 s
   PASS  drc          3 of 3 items passed, 5676 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS carlow_lpm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The sign-off figures are given below, against the two earlier runs of
this record and top runs 8 to 10. Where a run gave no figure, the table
says whether its check passed.

.. table:: Sign-off figures of the top

   ==============================  ===============  ===============  ===============  ===============
   Figure                          Runs 8 to 10     3ac1013          dff2a51          f14c33d
   ==============================  ===============  ===============  ===============  ===============
   Checks run                      partial          stopped in DRC   stopped in DRC   whole
   Setup at SS, func, ps           +4.9             passed           passed           +2.8
   Setup at SS, shift, ps          +23.9            passed           passed           +78.4
   Hold at SS, both modes, ps      +32.7            passed           passed           +35.0
   Hold at FF, both modes, ps      +10.7            passed           passed           +6.7
   Port skew, ps                   24.5             passed           passed           35.1
   Clock skew, ps                  39.2             passed           passed           54.0
   Slew over 320 ps, pins          1                2                1                0
   Static drop, worst rail         1.70%            passed           passed           1.77%
   DRC beyond stock                not run          not finished     not finished     0
   Mutants, all and control        passed           passed           not reached      90.0%, 85.0%
   Verdict                         none             none             none             PASS
   ==============================  ===============  ===============  ===============  ===============

The port skew of 35.1 ps leaves 0.9 ps to its limit of 36 ps, and setup at
SS leaves 2.8 ps. No endpoint misses setup in either mode, so TNS is 0.
The project's check of the IR split reads::

   PASS  lpm_partition  0.54% static drop on the worst rail (target at most 1.0%)
   PASS  carlow_lpm     1.77% static drop on the worst rail (target at most 2.0%)
   PASS  sum            2.31% from the bumps to the cells (target at most 3.0%)

The mutants check left six survivors, which the plan's verification section
lists with the reason each changes no pin. DRC ran on a fifth of the die's
windows, as the sign-off command does on a die of this size, and 530,962
markers of the rules that stock blocks also break were not judged.

4. Project checks
=================

The project's checks ran on the build of 72e8a3c, and every one passed. The
scan shift passed through all 188 chains of the top and its partitions'
netlists, and the reset check found all eight control outputs known and low.
Hold cells take 5.25% of the top's cell area and SLVT cells 2.8% of its
cells. Flat timing of the top with its eight partitions, on the final
netlists and extracted wires of both levels, passed in both modes::

   PASS  setup/func/SS  worst 2.9 ps on 0 violating endpoints; inside the partitions 4.6 ps, top 2.9 ps, across partition pins 104.9 ps
   PASS  hold/func/FF  worst 6.7 ps on 0 violating endpoints; inside the partitions 12.9 ps, top 6.7 ps, across partition pins 47.8 ps
   PASS  hold/shift/SS  worst 35.0 ps on 0 violating endpoints; inside the partitions 35.2 ps, top 35.0 ps, across partition pins 120.7 ps
   PASS  hold/shift/FF  worst 6.7 ps on 0 violating endpoints; inside the partitions 14.6 ps, top 6.7 ps, across partition pins 58.3 ps

The clock report reads an insertion of 385.4 to 519.7 ps at SS against
646 ps, a skew of 71.0 ps over the block against 120 ps, and 32.2 ps inside
each partition against 60 ps. In each of the eight partitions the earliest
SRAM leads the flops' mean by 8.6 ps at SS against the plan's 10 ps, so the
sram_lead row left the pending list.

5. Not checked
==============

The paths behind the top's lower hold slack against run 9 were not traced.
The DRC windows that the sign-off command did not draw were not checked,
and neither was glitch power. ``make signoff`` did not run as one target on
this build: its sign-off runs and checks were started by their own
commands, since the target's run at 3ac1013 was stopped.
