.. ============================================================================
.. carlow_lpm_08_signoff.rst  First whole sign-off of the top
.. ============================================================================

===========================================
Top run 8: first whole sign-off of the top
===========================================

The sign-off command ran whole, with ``--record``, on the top of commit
6061e64, built on the views of the partition of run 11 of the partition
(commit 66acb25). In the flow the top routed with no violation, met setup
by +7.2 ps and hold by +13.4 ps at FF, and its hold cells took 4.29% of the
cell area (5.54% in ``make check_shares``, which also counts the cells of
the router's own repair). The run went on beside other runs, and after 97 minutes its DRC,
which covers the die in windows, and its electrical summary had not ended.
This record gives what it had printed by then::

   PASS  equiv        6 of 6 items passed, 516 s
   PASS  bench        13 of 13 items passed, 819 s
   FAIL  gatesim      0 of 20 items passed, 954 s
   PASS  lvs          7 of 7 items passed, 1342 s
   PASS  crossings    5 of 5 items passed, 1745 s
   FAIL  slack        35 of 37 items passed, 2000 s
   FAIL  clocks       9 of 10 items passed, 2645 s
   PASS  constrained  19 of 19 items passed, 2646 s
   FAIL  ir           0 of 2 items passed, 3338 s
   PASS  routing      6 of 6 items passed, 3654 s
   PASS  mutants      2 of 2 items passed, 4319 s

Four checks had failed. Gate-level simulation failed 20 of 20 runs at 1 ns, on
a check of the partition's result stage. Each partition's checks waited
for a reset to be seen at their own copy of the distributed reset, and from
a random start the distribution's registers pulse some copies low at the
first edges while the registers feeding the module, on other copies, keep
their random state. The checks now wait for a reset that has passed the
whole distribution, four edges deep (commit 697d413). The netlist is
unchanged, and a second run of the gate-level check alone passed 20 of 20::

   PASS  gatesim      20 of 20 items passed, 408 s

Setup misses by 12.7 ps on 7 endpoints, from the configuration broadcast
registers into the ``cfg_data`` pins of partition 7, where the flow read
+7.2 ps. Five spine gate inputs at the far end of request crossings reach
351.2 ps of slew against 320 ps, where the flow reads about two thirds of
that. The request registers' port skew is 37.8 ps against 36 ps at 96 of
1,536 registers, since the tree clocks them 25 ps ahead of the mean by
design (the plan, section 6), and the routed tree adds the rest::

   fail setup/func/SS: -0.012696 ns (at least 0), u_config_broadcast.data_q[418]$_SDFF_PP0_/QN to g_pipe[7].u_partition/cfg_data[34]
   fail port_skew/func/SS/clk: 0.03782 ns (at most 0.036), g_spine[3].u_spine_pipe.request_q[41]$_SDFF_PP0_/CLK at 0.4088, mean 0.4467
   fail slew/func/SS: 5 pins over; worst _12327_/A 0.3512 ns (at most 0.32)

Static drop reads 6.45% on VDD and 6.43% on VSS against 2%, at partitions
2 and 1, with every M9 pin shape of the top taken as an ideal source. It is
the first reading of the top's grid, whose feed from the M7 straps into the
partitions' M6 pins has not been analysed::

   fail drop/VDD: 6.4526 % (at most 2), 45.2 mV at g_pipe[2].u_partition (341.847, 335.787)
   fail drop/VSS: 6.433 % (at most 2), 45 mV at g_pipe[1].u_partition (110.295, 105.777)

The minimum period of the partition's view no longer fails, since the
partition meets setup, and its row left the pending list. The crossings,
equivalence, LVS, constraints, exceptions and the grid's structure pass.
The figures are given below, against the partial sign-off of run 6.

.. table:: Sign-off figures of the top

   ==============================  ==============  ==============
   Figure                          Commit f17efde  Commit 6061e64
   ==============================  ==============  ==============
   Checks run                      partial         whole
   Setup at SS, ps                 -23.6           -12.7
   Endpoints missing setup         14              7
   Hold, worst corner, ps          +8.7            +13.3
   Minimum period at the views     -32.4           met
   Slew over 320 ps, pins          3               5
   Port skew, ps                   not read        37.8
   Static drop, VDD and VSS        not run         6.45%, 6.43%
   Gate-level runs passed          not run         20 of 20
   ==============================  ==============  ==============

Not checked: the DRC and the electrical summary of this run, which had not
ended, static drop with the bumps that the flow writes
(``3_pdn.bumps.toml``), which the sign-off configuration does not name as
its sources, and the slew and setup misses' repair, which needs a new
layout of the top.
