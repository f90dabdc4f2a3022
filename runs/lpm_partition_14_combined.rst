.. ============================================================================
.. lpm_partition_14_combined.rst  Rail-end pairs, SRAM lead and SLVT share
.. ============================================================================

=====================================================
Partition run 14: grid, SRAM lead and SLVT together
=====================================================

Runs 12 and 13 each met their own target on a build of their own. Run 12
fed the rail ends of the grid and met static drop, and run 13 stepped the
outer banks' clock branches and met the SRAM lead. Both left the SLVT share
over its cap of 28%, at 31.5% and 31.3%, and the final stage of run 12 read
-1.9 ps of hold at FF. This run builds the two changes together from the
clock tree stage and mends both misses in the flow.

The merged build first stopped in the clock tree stage. A branch of one
buffer takes both flavour steps on that buffer, and the second step was
refused because the first had already kept the buffer from sizing. The
stepped buffers are now kept only once their branch is done (commit
5d9c784).

The ECO's power recovery was taken back in runs 12 and 13 and in the merged
build. In run 12 it had swapped 6,023 cells::

   [INFO RSZ-9930] The repair is taken back (WNS 0.396, TNS -7.8, area -1.3%): it saved no area, or it cost slack.

The recovery is judged as a whole, and it is taken back whenever its WNS
ends below the WNS it began with. It runs after the hold repair and the
second setup repair, which leave the WNS at or under the ECO's 5 ps margin,
so nearly any swap near the worst path costs a fraction of a ps and the
whole recovery is lost. The SLVT share is then whatever the repairs behind
the clock tree left, which varied from 25% to 31% between builds. Of the
11,310 SLVT cells of run 12, 987 were clock cells and most of the rest had
40 to 100 ps of setup slack. The ECO now takes each SLVT cell off the clock
tree to LVT on the routed wires, most slack first, and keeps the swap only
where the setup slack through the cell stays above 20 ps and its hold slack
stays above the 10 ps hold margin or does not fall (commit 2e789d8). LVT
and SLVT cells have the same footprint and pin shapes, so nothing is routed
again. The ECO's log reads::

   SLVT cells taken to LVT 4828 of 6916 above the floor of 20 ps
   Setup slack at slow     4.4 ps
   Hold slack at fast     12.9 ps
   Cells 35419, area 5184 um2: LVT 37.1%, RVT 51.1%, SLVT 11.7%

The hold miss of run 12 lay in the final stage's reading and not in the
layout. The port budgets count from the register whose clock arrival is
nearest the mean, and the constraints choose that register when they are
read. The final stage read them before the extracted wires, and chose a
register that arrives at 129.2 ps at FF once extracted, against a mean of
145.2 ps. Every input budget thus moved 16 ps early, and the two
``scan_in`` paths into stage 8 read -1.9 ps. Read again on the extracted
wires of the same database, they gave +3.4 ps of hold and +3.3 ps of setup,
against sign-off's +4.1 ps and +3.3 ps. The ECO and the final stage now
read the constraints again after each extraction (commit 2e789d8). Both
changes are set in the partition's settings alone and leave the top's
stages as they were.

The partition was built from the ECO to final on commit 2e789d8, and its
project shares check reads::

   PASS  hold         3.50% of the standard-cell area in 2311 hold cells, 181.6 um2 (target under 7%)
   PASS  slvt         11.7% of the standard cells, 4159 of 35419 (target at most 28%)

The final stage reads the clock as follows::

   Clock at slow  skew  32.3 ps (limit 60), SRAM ahead of the flops' mean by   8.6 ps (limit 10)
   Clock at fast  skew  20.7 ps (limit 60), SRAM ahead of the flops' mean by   0.2 ps (limit 10)

The sign-off command then ran its timing group and the clocks,
electrical, power, ir and routing checks on the final DEF and GDS
(``/var/cache/carlow-lpm/partfix_sig_1``). Every one of them passed::

   PASS  slack        36 of 36 items passed, 638 s
   PASS  routing      6 of 6 items passed, 787 s
   PASS  clocks       10 of 10 items passed, 1175 s
   PASS  power        3 of 3 items passed, 1480 s
   PASS  ir           2 of 2 items passed, 1683 s
   figures: wire_length_um=6.9342e+05 power_mw=128.61 period_ns=0.72 setup_slack_ns=0.002523 hold_slack_ns=0.00842 timed_endpoints=28768 exceptions=4 excepted_endpoints=0
   SIGNOFF PARTIAL lpm_partition (not signed off): 11 passed

The worst setup path runs from ``scan_in[20]`` through its hold cell into
the scan input of ``rsp_data[6]`` (+2.5 ps), and the worst hold path from
``scan_in[9]`` into ``g_stage[7].u_stage.access_header[24]`` (+8.4 ps at
FF). Static drop reads 0.54% (3.78 mV) on VDD and 0.52% (3.65 mV) on VSS,
both at the leaf buffer ``clkbuf_leaf_3_clk``. Sign-off gives a clock
skew of 33.6 ps, and a port skew at SS of 19.4 ps against 36 ps. Sign-off gives no SRAM lead of
its own, so the final stage's clock report was run on sign-off's SS
extraction, where the SRAMs lead the flops' mean by 6.9 ps and the skew
is 33.8 ps.

Commit b27b660 changes only a comment and an unused variable of the ECO.
The ECO and final stage were run again on it and wrote the same final DEF,
byte for byte, so these figures hold for that commit too.

The figures of the two earlier builds, of the merged build before the fixes
and of this run are given below. Slacks are in ps, at SS for setup and at
FF for hold. Flow figures are those of the final stage, whose budgets in
runs 12 and 13 were read before the wires.

.. table:: Figures before and after

   ==============================  ============  ============  ============  ============
   Figure                          Run 12        Run 13        Merged        Run 14
   ==============================  ============  ============  ============  ============
   Commit                          bcb1e27       857dc01       5d9c784       2e789d8
   Static drop VDD, sign-off       0.53%         not run       not run       0.54%
   Static drop VSS, sign-off       0.51%         not run       not run       0.52%
   Setup, sign-off                 +3.3          +3.0          not run       +2.5
   Hold, sign-off                  +4.1          +7.8          not run       +8.4
   Setup, flow                     +9.0          +3.2          +4.8          +4.4
   Hold, flow                      -1.9          +11.8         +9.3          +12.9
   SRAM lead at SS, flow           16.8          7.2           8.7           8.6
   Skew at SS, flow                35.3          23.3          32.2          32.3
   SLVT, of cells                  31.5%         31.3%         25.3%         11.7%
   Hold cells, of cell area        3.64%         5.19%         3.52%         3.43%
   Router violations               0             not given     0             0
   Cells at final                  35,918        37,247        35,485        35,419
   ==============================  ============  ============  ============  ============

The shares check counts the router's own hold cells as well, so it reads
3.50% where the final stage reads 3.43%.

Not checked: the flat clock report, which needs the top built on this
partition, and with it the SRAM lead in each of the eight placements, the
other sign-off checks (DRC, LVS, antennas, equivalence, gate-level
simulation, the grid and the placement), the scan and reset checks, and the
top on this partition's views. The top's ECO and final stage would also
gain from reading their budgets on the extracted wires, which was not
tried there.
