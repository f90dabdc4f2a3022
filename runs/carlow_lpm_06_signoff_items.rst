.. ============================================================================
.. carlow_lpm_06_signoff_items.rst  Crossings, slews and budgets of the top
.. ============================================================================

==============================================================
Top run 6: crossings, crossing slews and the partition budgets
==============================================================

The top's partial sign-off left four items open: 256 crossings without an
entry, slews over 320 ps at the scan crossing buffers, the minimum period of
the partition clock pins, and the top's share of the partitions' ``rsp`` and
``cfg_done`` budgets. Each level was built to GDS with ``make LEVEL=carlow_lpm
gds`` on four threads, the trials in a build folder of their own. Sign-off ran
``--only crossings,electrical,slack,sdc,exceptions,constrained`` on the
routed top, and the budget check read the placed top with
``make LEVEL=carlow_lpm check_budgets``.

1. Causes
=========

The crossings check takes an input with a false path for an asynchronous
one. The func constraints cut the setup of ``scan_in``, so its 176 paths into
the partitions' scan pins were asynchronous, and the partitions' timing view
cannot show that ``scan_en`` at 0 keeps them from every scan flop. The other
80 came from response bits 73 to 64, which the partition ties low and its
view leaves without an arc, so they reach the spine's response registers
unclocked.

The floorplan still gave each partition 16 scan ports, from the time before
the partition had 22 chains. Ports 0 to 127 were buffered in the column of
``16 * pipe``, so 68 ports of each direction had their strip buffer in
another column's strip, and ports 128 to 175 had none. The worst slew of the
first sign-off below, 513.8 ps, is at the spine buffer of ``scan_out[81]``,
which also shared its name with that of ``scan_in[81]``. With the ports in
their columns, ``scan_in`` was timed in func as a trial on the routed top. It
missed by up to 69 ps at the partitions' pins, where the crossing of one
partition takes about 180 ps against the 110 ps that the port's half period
and the partition's scan budget of 500 ps leave, and by 474 ps at the top's
own chains. The false path therefore stays, with that reason.

A response ran from the partition's pin through a BUFx4 that repair put
there, up to 110 um along the spine to the strongest AND2 at the foot of its
crossing, then 230 um of M7 to its register. The BUFx4 took 70 ps, and the
top's share reached 273.3 ps against 270 ps. The first return register of
each partition was placed between its pin and the next column's hop, up to
100 um away behind two BUFx3, so its share reached 379.5 ps against 330 ps.
With the crossings driven by the AND2, sign-off read edges of 0.32 to 0.40 ns
at some response registers.

The minimum period at the partition clock pins is the partition view's own
(``minimum_period`` of 752.1 ps, then 753.6 ps on the partition of the first
merge), which follows the partition's internal setup miss of 39.7 ps and
47.8 ps in its flow. The top cannot change it.

2. Fixes
========

The sign-off configuration lists the reserved bits bit by bit as ``static``,
from ``g_pipe[*].u_partition.rsp[64]`` to ``rsp[73]`` into the matching
response registers, and ``scan_in`` into ``g_pipe[*].u_partition.scan_in`` in
func as ``other``. The floorplan takes the partition's chain count for the
scan crossings and names each buffer after its port. A region beside each
partition's ``cfg_done`` pin holds its first return register and the gate
before it. A region beside each partition's response pins holds the reset
gates of its response registers as AND2x6, kept from repair, which drive the
wire along the spine, and a BUFx12f at the foot of each crossing drives the
crossing in place of the AND2.

A first try kept the net from each response pin to the AND2 from repair, so
that the partition itself drove the wire within its 25 fF load. Its share
fell to 227.6 ps, but the flow read 322 ps at one AND2 input. A BUFx12f
beside each pin in place of the BUFx4 gave 233.8 ps, and its run is the
intermediate one below. A drive buffer alone, with the AND2 left free, let
the placer stand the AND2x2 halfway along the spine, and the share rose to
267.3 ps.

3. Results
==========

Sign-off read the lines below on the first build, of commit d459a95 with its
own partition (``/var/cache/carlow-lpm/top_sig_base``)::

   fail unlisted/func: 256 crossings with no [[crossing]] entry: g_pipe[7].u_partition.rsp[73] (asynchronous) to g_spine[7].u_spine_pipe.response_q[73] (clk), scan_in[175] (asynchronous) to g_pipe[7].u_partition.scan_in[21] (clk)
   fail slew/func/SS: 7 pins over; worst scan_near_811121/A 0.5138 ns (at most 0.32), g_spine[2].u_spine_pipe.response_q[45]$_SDFF_PP0_/D 0.3959 ns (at most 0.32)
   fail setup/func/SS: -0.012154 ns (at least 0), u_reset.local_reset_n_q[2]$_DFF_P_/QN to g_spine[5].u_spine_pipe.request_q[65]$_SDFF_PP0_/D; 8 of 7926 endpoints miss
   fail min_period/func/SS: -0.032131 ns (at least 0), g_pipe[0].u_partition/clk; 8 of 8 endpoints miss

On commit ad8c9b0, with the response buffers at the pins
(``/var/cache/carlow-lpm/top_sig_ad8c9b0``)::

   FAIL  crossings    5 of 6 items passed, 142 s
   fail pending/unlisted/func: nothing fails under the pending row carlow_lpm:crossings:unlisted/func: remove the row
   fail slew/func/SS: 6 pins over; worst g_spine[4].u_spine_pipe.response_q[15]$_SDFF_PP0_/D 0.3599 ns (at most 0.32)
   fail setup/func/SS: -0.001572 ns (at least 0), u_reset.local_reset_n_q[2]$_DFF_P_/QN to g_spine[5].u_spine_pipe.response_q[92]$_SDFF_PP0_/D; 1 of 7926 endpoints miss
   fail min_period/func/SS: -0.033642 ns (at least 0), g_pipe[0].u_partition/clk; 8 of 8 endpoints miss

On commit 2b853d3, with the reset gates at the pins and the drive buffers
(``/var/cache/carlow-lpm/top_sig_2b853d3``)::

   PASS  crossings    5 of 5 items passed, 145 s
   fail slew/func/SS: 7 pins over; worst _12701_/A 0.337 ns (at most 0.32), _11706_/A1 0.3326 ns (at most 0.32)
   fail setup/func/SS: -0.018191 ns (at least 0), u_reset.local_reset_n_q[2]$_DFF_P_/QN to g_spine[4].u_spine_pipe.request_q[4]$_SDFF_PP0_/D; 16 of 7926 endpoints miss
   fail min_period/func/SS: -0.033642 ns (at least 0), g_pipe[0].u_partition/clk; 8 of 8 endpoints miss
   PASS  exceptions   3 of 3 items passed, 966 s
   PASS  constrained  19 of 19 items passed, 966 s
   PASS  sdc          22 of 22 items passed, 968 s
   SIGNOFF PARTIAL carlow_lpm (not signed off): 4 passed; open: slack, electrical

No scan buffer and no response register is among the pins over the slew
limit on the last build. The seven pins there are gate inputs in the spine at
the far end of request crossings, each driven by a BUFx12f launch buffer in
the north strip, which sign-off reads at 322 to 337 ps and the flow at 228
to 312 ps. They were under the limit on the two builds before, and what moved
them was not traced. The setup miss, on the registered reset of column 2
into the north strip's request registers, is the one that the pending list
held for the flow, now read by sign-off.

Main's route change for the partition's V1 arrays came in before the last
build, of commit f17efde, which rebuilt the partition from its detailed route
and the top in full (``/var/cache/carlow-lpm/top_sig_f17efde``)::

   PASS  crossings    5 of 5 items passed, 112 s
   fail slew/func/SS: 3 pins over; worst _12034_/A 0.3475 ns (at most 0.32), _12746_/A 0.3357 ns (at most 0.32)
   fail setup/func/SS: -0.02359 ns (at least 0), u_reset.u_sync.second_stage$_DFF_P_/QN to u_reset.spine_reset_n_q[0]$_DFF_P_/D; 14 of 7926 endpoints miss
   fail min_period/func/SS: -0.032411 ns (at least 0), g_pipe[0].u_partition/clk; 8 of 8 endpoints miss
   PASS  constrained  19 of 19 items passed, 814 s
   PASS  exceptions   3 of 3 items passed, 814 s
   PASS  sdc          22 of 22 items passed, 816 s
   SIGNOFF PARTIAL carlow_lpm (not signed off): 4 passed; open: slack, electrical

The three pins over the slew limit there are of the same kind, spine gates at
the far end of request crossings. Setup now misses on the reset pipeline's
first register after the synchronizer, which the route moved, by 23.6 ps
on 14 endpoints. Sign-off hold is +8.7 ps.

The figures of each build are given below. Shares are on the placed top with
ideal clocks, flow figures at the final stage on extracted wires, and
sign-off figures at SS.

.. table:: Before and after

   ====================================  =============  =============  =============  =============
   Item                                  d459a95        ad8c9b0        2b853d3        f17efde
   ====================================  =============  =============  =============  =============
   Crossings without an entry            256            0              0              0
   Slew over 320 ps, func at SS          7 pins, 513.8  6 pins, 359.9  7 pins, 337.0  3 pins, 347.5
   Top's ``rsp`` share, limit 270        273.3          230.4          227.1          225.1
   Top's ``cfg_done`` share, limit 330   379.5          72.1           72.2           71.8
   Sign-off setup at SS                  -12.2          -1.6           -18.2          -23.6
   Minimum period at the partition pins  -32.1          -33.6          -33.6          -32.4
   Flow WNS, TNS                         -0.9, -2.0     -3.9, -5.0     +0.3, 0        -5.1, -7.4
   Flow hold at FF                       +14.4          +13.1          +13.0          +7.7
   Hold cells, of cell area              1,816, 4.99%   2,300, 5.86%   1,869, 4.91%   1,835, 4.92%
   Cells, area in um2                    17,579, 2,503  17,665, 2,662  17,551, 2,669  17,196, 2,650
   Router violations                     0              0              0              0
   ====================================  =============  =============  =============  =============

The exceptions check of the first sign-off failed with five exceptions that
matched no path, because the func constraints' comment was lengthened while
the run read them, which moved their lines. It says nothing of the
constraints.

4. Not checked
==============

The whole sign-off was not run, so DRC, LVS, antennas, IR drop, the clock
checks and equivalence of these layouts are unchecked. Flat timing across
both levels was not run. The ``scan_in`` crossings are listed on their
reason, which sign-off prints as not verified, and the functional setup of
the scan ports is not timed, as before. The merge of main after commit
f17efde, which changes the partition's queue, scan stitch and ECO, was not
built here.
