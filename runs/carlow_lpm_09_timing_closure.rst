.. ============================================================================
.. carlow_lpm_09_timing_closure.rst  Setup, slew, port skew and flat timing
.. ============================================================================

================================================================
Top run 9: setup, slew, port skew and flat timing of the top
================================================================

The whole sign-off of top run 8 left four timing misses of the top, each
listed in ``signoff/pending``. Setup missed by 12.7 ps into the
``cfg_data`` pins of partitions 6 and 7, five spine gates at the far end of
request crossings had edges up to 351.2 ps against 320 ps, 96 request
registers stood 37.8 ps from the mean clock arrival against 36 ps, and flat
timing missed setup by 13.2 ps at 21 spine request registers. The top was
rebuilt three times from its clock tree or its global route on the
partition views of partition run 11, four threads a run, and timed with
``signoff run --only timing,electrical,clocks``.

1. Causes
=========

The flow and sign-off differed by their extraction. The final stage read
+20.4 ps on ``u_config_broadcast.data_q[418]`` into
``g_pipe[7].u_partition/cfg_data[34]``, where sign-off read -12.7 ps on the
same layout. Timed in the flow's own session on sign-off's SPEF, that path
read -12.7 ps and the worst slew 351.2 ps at ``_12327_/A``, exactly sign-off's
figures, so the timer, the derates and the partition view's 50.5 ps pin
setup were not the cause. Over all nets the two extractions agree within 4%,
but the place and route tool's own extractor read 25% to 47% less
capacitance on the long M6 wires along the spine and on crossings routed
side by side in the channels between partitions. The broadcast net into
``cfg_data[34]`` carried 9.2 fF in the flow and 12.3 fF in sign-off. The
flow therefore repaired neither the broadcast nor the crossings.

The five slews over the limit were on request crossings routed on M3 for
about 200 um down a channel between two partitions, rather than on M7 over
the partition. M3 has three times M7's resistance, and there each crossing
runs beside others at the layer's plain spacing, which sign-off reads as
19 fF of coupling on a 25 fF net. Of 1,921 crossings, 336 took a channel
for more than 50 um. The crossings are kept from repair, so the ECO cannot
buffer them once routed.

The request registers are clocked 25 ps ahead of the mean arrival at the
balance, and the routed tree placed single registers up to 13 ps further
ahead. Flat timing counts the request budget from the block's mean arrival,
about 20 ps later than the top's, so the top's own request setup of +9.8 ps
read -13.2 ps flat. Those paths carried hold cells that they no longer
needed. On ``req[763]`` into ``g_spine[7].u_spine_pipe.request_q[91]`` four
hold cells added 77 ps at FF to a path that kept 71.4 ps of hold, and 200 ps
at SS. The hold repair had stacked them in passes on estimated wires, and
it pads endpoints that meet the margin narrowly against crosstalk, which
no limit asks for.

2. Fixes
========

The ECO and the final stage of the top extract the routed wires with
OpenROAD from a DEF of the database, with the platform's rules and its via
resistances (``EXTRACTION = openrcx``, ``flow/scripts/extraction.tcl`` and
``flow/scripts/extract_def.tcl``), which gives the same SPEF as sign-off's.
The ECO's setup and slew repairs then work on what sign-off reads. The
partition keeps its own extractor (``EXTRACTION = native``).

After its hold repair, the ECO takes out each hold cell whose hold slack,
less the cell's own delay, still exceeds the 10 ps margin by 10 ps, with the
shift mode's paths timed too (``TRIM_HOLD_CELLS = 1``). Placed before the
hold repair, the step removed 602 cells and the repair's padding put 717
back. The request lead is 15 ps (``CLOCK_REQUEST_LEAD``), so that the
earliest request register stands about 28 ps from the mean. The channels
between partitions keep 3% of their M3 and M5 capacity for global routing
(``flow/carlow_lpm/route_settings.tcl``).

3. Results
==========

The first rebuild had the new extraction, the hold trim before the hold
repair and the 15 ps lead (``/var/cache/carlow-lpm/toptime_sig_1``, commit
e8118d1). Setup and port skew met, and the five slews stood::

   fail pending/setup/func/SS: nothing fails under the pending row carlow_lpm:slack:setup/func/SS: remove the row
   fail pending/port_skew/func/SS/clk: nothing fails under the pending row carlow_lpm:clocks:port_skew/func/SS/clk: remove the row
   fail slew/func/SS: 5 pins over; worst _12719_/A 0.3361 ns (at most 0.32), g_spine[4].u_spine_pipe.response_q[22]$_SDFF_PP0_/D 0.3354 ns (at most 0.32)

The second rebuild moved the trim behind the hold repair and left the
channels a tenth of their capacity (``toptime_sig_2``, commit 91b137a). One
slew remained, at a scan crossing::

   fail slew/func/SS: 1 pins over; worst scan_in_34_near1679/A 0.3292 ns (at most 0.32)
   figures: period_ns=0.72 setup_slack_ns=0.000202 hold_slack_ns=0.013802

The third rebuild left the channels 3% of their capacity
(``toptime_sig_3``, commit 4270c89). Setup met by 4.9 ps, the port skew read
24.5 ps, and one slew remained at a scan crossing, routed 202 um on M3 down
the channel between partitions 3 and 5::

   fail pending/setup/func/SS: nothing fails under the pending row carlow_lpm:slack:setup/func/SS: remove the row
   fail pending/port_skew/func/SS/clk: nothing fails under the pending row carlow_lpm:clocks:port_skew/func/SS/clk: remove the row
   fail slew/func/SS: 1 pins over; worst scan_out_58_far1816/A 0.336 ns (at most 0.32)
   figures: period_ns=0.72 setup_slack_ns=0.00494 hold_slack_ns=0.010743

Flat timing of the ``func`` mode on the third rebuild, with the partition of
partition run 11, passed (``make LEVEL=carlow_lpm check_flat_timing
check_clock_report FLAT_MODES=func``, in
``/var/cache/carlow-lpm/toptime_flat_3``)::

   PASS  setup/func/SS  worst 4.0 ps on 0 violating endpoints; inside the partitions 4.0 ps, top 6.6 ps, across partition pins 91.3 ps
   PASS  hold/func/SS  worst 28.6 ps on 0 violating endpoints; inside the partitions 28.6 ps, top 32.7 ps, across partition pins 80.9 ps
   PASS  hold/func/FF  worst 10.7 ps on 0 violating endpoints; inside the partitions 12.3 ps, top 10.7 ps, across partition pins 50.6 ps
   PASS  clock/func/SS/block/all  insertion 402.3 to 522.6 ps (limit 646), skew 56.1 ps (limit 120) over 51305 sinks

The channel cut lowered the number of crossings in a channel only to 305
and 313, since the first global routes overflow widely and the crossings
clear there. No request crossing breaks the slew limit in the second and
third rebuilds.

The figures are given below. Flow figures are the final stage's, on the
extraction that each build used, and hold cells are those of
``make check_shares``.

.. table:: Before and after

   ==================================  ==============  ==============  ==============  ==============
   Figure                              Commit 6061e64  Commit e8118d1  Commit 91b137a  Commit 4270c89
   ==================================  ==============  ==============  ==============  ==============
   Setup at SS, sign-off, ps           -12.7           +5.0            +0.2            +4.9
   Setup at SS, flow, ps               +7.2            +3.3            +0.2            +4.3
   Hold, worst corner, sign-off, ps    +13.3           +11.9           +13.8           +10.7
   Slew over 320 ps, pins, worst ps    5, 351.2        5, 336.1        1, 329.2        1, 336.0
   Port skew, sign-off, ps             37.8            27.5            24.1            24.5
   Flat setup at SS, top, ps           -13.2           not run         not run         +6.6
   Hold cells, of cell area            5.54%           not read        4.65%           4.66%
   Crossings in a channel over 50 um   336             323             305             313
   ==================================  ==============  ==============  ==============  ==============

4. Not checked
==============

DRC, LVS, IR drop, the benches and equivalence of these layouts were not
run. The partition was not rebuilt. Its ECO and final stage take the
changed scripts with their former settings, which the next build of the
partition reruns. The shift mode was not timed flat. The extraction of
each partition instance in flat timing is still the partition's own, which
reads light in the same way on long wires.
