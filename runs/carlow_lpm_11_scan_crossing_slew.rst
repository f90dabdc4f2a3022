.. ============================================================================
.. carlow_lpm_11_scan_crossing_slew.rst  Slew repair of a kept scan crossing
.. ============================================================================

=====================================================
Top run 11: slew of the scan crossing to scan_out[58]
=====================================================

Top run 9 left one miss in the top's sign-off. The scan crossing from the
``scan_out[14]`` pin of partition 2 to the block's ``scan_out[58]`` port
reached its far buffer with an edge of 336.0 ps against the 320 ps limit
(``toptime_sig_3``, commit 4270c89). A clean build of commit ef40afa,
whose top grid and partition abstract are newer, gave the same route and
336.2 ps. The top was rebuilt from its ECO on that build, four threads a
run, and timed with ``signoff run --only timing,electrical,clocks``.

1. Cause
========

The crossing runs from the spine buffer ``scan_out_58_near1815`` at
(445.3, 211.1) to the strip buffer ``scan_out_58_far1816`` at (445.2, 4.1),
which drives the port. Both are BUFx12f in LVT, and the floorplan placed
them 7 um west of the east edge of partition 3, because the partition's
scan pins lie at its sides. Of the net's 220 um, the router laid 202 um on
M3 down the channel between partitions 3 and 5, 10 um on M6, 5 um on M7 and
3 um on M4.
On sign-off's extraction the net carries 6.83 kohm and 24.3 fF, of which
15.7 fF couple to the crossings that run beside it at M3's plain spacing.

Every net between a strip and the spine is kept from repair, since a
repeater over a partition is moved by the legalizer to a strip or a channel
far off its net. The ECO reads this net on the same extraction as sign-off,
and its slew repair left it for that reason. The channels' cut capacity
does not keep the crossings out, because the first global routes overflow
widely. Of the 352 scan crossings, 177 run more than 50 um in a channel,
and the next worst of them, into ``scan_in_26_near1663``, reads 296.5 ps.

The global route stage cannot single out such a net. Its estimate read 110
pins over the slew limit, 59 of them at scan crossings, and of those 59 only
this one misses on the extracted wires, while 45 read under 200 ps there.
The crossing into ``scan_in_26_near1663`` stayed under the limit in the
estimate. The repair is therefore made on the routed and extracted wires.

2. Fix
======

The ECO gained a step after its slew repair (``flow/scripts/eco.tcl``,
section "Slew on kept nets"). A signal net that is kept from repair and
breaks the slew limit on the routed wires is released for one
``repair_design`` with the ECO's 5% slew margin, and kept again with the
buffers that the repair put on it. The changed nets are then routed and
extracted once more. The setup, hold and power repairs of the ECO run
before this step and still never touch a kept net. The partition keeps no
net from repair, so its ECO is unchanged.

In this build the step released one net and gave it one BUFx2 in RVT at
(454.2, 124.7) in the channel. The crossing now runs 94 um from the spine
buffer to it, 81 um of that on M3, and 130 um from it to the strip buffer,
121 um on M3. The weak buffer adds 17 ps to the path at SS (arrival at the
port buffer's output 873.5 ps against 856.3 ps), which the shift mode's
5 ns period and the path's hold both allow.

3. Results
==========

The ECO's log of this build (``build/carlow_lpm/logs/9_1_eco.log``, commit
fd89b94) reads::

   Slew misses on the routed wires 1
   Kept nets over the slew limit 1
   Kept nets repaired 1, with 1 buffers
   Router violations 0
   Setup slack at slow     4.0 ps
   Hold slack at fast     10.7 ps
   Slew misses on the routed wires 0

Sign-off of this build (``/var/cache/carlow-lpm/topslew_sig_1``, commit
fd89b94) passed slack, clocks, corners, parasitics, sdc, constrained and
exceptions. Electrical failed only on the pending row, which had nothing
left under it. The log and the report read::

   fail pending/slew/*: nothing fails under the pending row carlow_lpm:electrical:slew/*: remove the row
   pass slew/func/SS: 0 pins over; worst scan_in_26_near1663/A 0.2965 ns (at most 0.32)
   pass setup/func/SS: 0.00408 ns (at least 0), u_reset.local_reset_n_q[3]$_DFF_P_/QN to u_config_broadcast.data_q[442]$_SDFF_PP0_/D
   pass hold/func/FF: 0.010743 ns (at least 0), u_reset.u_sync.second_stage$_DFF_P_/QN to g_spine[4].u_spine_pipe.partition_request_q[78]$_SDFF_PP0_/SI
   pass port_skew/func/SS/clk: 0.024422 ns (at most 0.036), g_spine[3].u_spine_pipe.request_q[27]$_SDFF_PP0_/CLK at 0.4335, mean 0.4579; 0 of 1536 port registers over

With the row removed, ``signoff run --only electrical`` passed
(``topslew_sig_2``)::

   PASS  electrical   13 of 13 items passed, 663 s

Setup at SS fell from +4.9 ps to +4.1 ps on a path inside the spine, from
the reset pipeline to the configuration broadcast, which the repaired
crossing does not touch. The final stage read +4.0 ps on the clean build
of ef40afa, without the new step, and +4.0 ps with it. The change therefore
comes with that build, whose top grid and partition abstract differ from
those of 4270c89, and not with this fix.

The figures before and after are given below. Flow figures are the final
stage's, whose extraction gives the same edges as sign-off's, and the edges
at the far buffer of ef40afa and fd89b94 are read on it.

.. table:: Before and after

   ==================================  ==============  ==============  ==============
   Figure                              Commit 4270c89  Commit ef40afa  Commit fd89b94
   ==================================  ==============  ==============  ==============
   Edge at the far buffer, ps          336.0           336.2           197.4
   Pins over 320 ps                    1               1               0
   Worst edge, ps                      336.0           336.2           296.5
   Setup at SS, sign-off, ps           +4.9            not run         +4.1
   Setup at SS, flow, ps               +4.3            +4.0            +4.0
   Hold, worst corner, sign-off, ps    +10.7           not run         +10.7
   Hold at FF, flow, ps                +10.7           +10.7           +10.7
   Port skew, sign-off, ps             24.5            not run         24.4
   Router violations                   0               0               0
   Hold cells, flow, of cell area      3.90%           3.93%           3.93%
   ==================================  ==============  ==============  ==============

4. Not checked
==============

DRC, LVS, the static drop, the benches, equivalence and flat timing were
not run on this build. The grid is unchanged and the step adds one cell.
The partition was not rebuilt with the changed ECO script, and its own
ECO reported no slew miss on the clean build, so the step finds nothing
there. The other crossings still run in the channels on M3 and M5, and
only those that break the limit are repaired.
