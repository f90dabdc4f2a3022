.. ============================================================================
.. carlow_lpm_04_routed.rst  Top routed to GDS on the partition's placed views
.. ============================================================================

==============================================
Top run 4: global and detailed route to GDS
==============================================

The top was taken from its own tree (run 3) through the global route, the
detailed route, the final stage and the GDS with ``make LEVEL=carlow_lpm gds
ABSTRACT_STAGE=6_detail_place ALLOW_CONGESTION=1`` on four threads. The
partition's views come from its placed database, and its GDS from its own
routed database in the same build folder. The top's global route ended
without overflow in every run, so the setting of ``ALLOW_CONGESTION``, which
the partition needs, changed nothing at the top. The detailed router left no
violation.

The first full run met every functional path after extraction but missed the
func budgets of the partitions' scan ports by up to 151 ps. Such a port runs
between the block's edge and the partition's pin edge across one partition,
with no register of the top on the way, and repair had driven the 230 um
crossings from BUFx2 and BUFx3 cells::

   g_pipe[1].u_partition/scan_out[9] (lpm_partition)    641.4
   load_slew3284/Y (BUFx2_ASAP7_75t_L)                  724.4
   load_slew9297/Y (BUFx3_ASAP7_75t_R)                  818.0
   scan_out[25] (out)                                   869.4
                                                       -151.4   slack (VIOLATED)

The floorplan now puts a BUFx12f in the spine beside the partition pin and
one in a strip region under the column's scan pins, and keeps the crossing
between them from repair, like the request and response crossings. Four
more steps followed. The tree stage balanced on placement estimates, which
read the leaf trees 25 to 35 ps later than the router's wires did, so it now
routes globally before the balance and repairs on the routed wires. Hold
repair then took 2,396 cells, 8.5% of the cell area against the cap of 7%,
most of them one to three BUFx2 on each request input, so the top offers the
kit's HB delay cells to hold repair alone (``HOLD_CELLS``). The top's own
clock nets had been named after the cells that drive them, and the sign-off
timer took their parasitics for pins of those cells and timed the tree with
no wire (STA-1652), so they now carry a name of their own. Last, a trial
sign-off read the kept crossings much slower than the flow did, and they are
now routed on M7 at twice the layer's spacing
(``flow/carlow_lpm/route_settings.tcl``).

The final-stage figures of each step are given below, at SS for setup and at
FF for hold, on extracted wires.

.. table:: Final stage of each step

   ============================  ======  ======  ====  ===========  ===========  ===
   Step and commit               WNS     TNS     Hold  Hold cells   Skew SS/FF   DRC
   ============================  ======  ======  ====  ===========  ===========  ===
   Own tree, b3f9322             -151.4  -6,519  -0.2  2,246, 8.1%  80.4 / 57.6  0
   Scan crossings, 5632860       -31.2   -648    -1.1  2,090, 7.1%  83.8 / 57.8  0
   Balance on routes, cc5c8d6    -26.5   -228    -0.4  2,396, 8.5%  65.3 / 40.0  0
   Hold cells, 0fd80f3           -22.9   -263    +0.5  1,614, 4.6%  65.8 / 39.9  0
   Wide M7 crossings, trial      -43.8   -700    +8.8  1,587, 4.6%  58.6 / 37.2  600
   Spaced M7 crossings, 6317543  -16.6   -56     +0.9  1,414, 4.0%  60.6 / 39.6  0
   ============================  ======  ======  ====  ===========  ===========  ===

The wide trial put every kept crossing on M7 at 0.16 um, the next width that
the kit's width table allows, to cut the crossings' resistance. The global
route then read the reset crossings 186 ps late, and the detailed router left
405 ``Rect Only`` and 191 metal spacing markers where the wide wires met the
pins, so it was not kept. Renaming the clock nets changed no figure of the
flow.

The stages of commit 6317543 are given below. Overflow counts the gcell edges
still short of tracks after the repair's incremental route. Slacks before the
final stage are on global-route estimates and after the stage's repair. The
global route reads the spaced crossings slower than the extraction does.

.. table:: Stages of commit 6317543

   ======================  ========  =======  =====  ========  ===  ===========  ===========  ======  ==========
   Stage                   WNS       TNS      Hold   Overflow  DRC  Hold cells   Skew SS/FF   Cells   Wall time
   ======================  ========  =======  =====  ========  ===  ===========  ===========  ======  ==========
   Placement               +28.6     0        +9.6   not run   -    0            ideal        13,383  38 s
   Clock tree              -48.1     -313     -5.3   -         -    961, 3.2%    59.1 / 33.6  14,639  37 s
   Global route            -86.8     -2,803   -3.8   0         -    1,414, 4.0%  61.8 / 38.1  16,439  37 s
   Detailed route          -         -        -      -         0    -            -            16,439  19 s
   Final, extracted        -16.6     -56      +0.9   -         -    1,414, 4.0%  60.6 / 39.6  16,439  6 s
   GDS                     -         -        -      -         -    -            -            -       30 s
   ======================  ========  =======  =====  ========  ===  ===========  ===========  ======  ==========

At the final stage the insertion is 350.9 to 411.5 ps at SS and 251.9 to
291.5 ps at FF, against the limit of 646 ps. Hold at SS is +26.4 ps. SLVT is
5.9% of the cells. The endpoints that miss are all scan ports of the
partitions in the func mode. The flow's electrical report lists only the
eight partition clock pins, with 393 to 401 ps edges against the view's 320
ps, because a placed partition's clock pin carries 474 fF. The top's GDS,
with the partition's merged in, is 229 MB, and the partition's own route to
its GDS took 240 s in the same build folder.

Trial sign-offs (``--only slack,electrical,clocks``) took about 470 s each.
The one before the spaced crossings, on commit 0e6de51, read::

   PASS  clocks       10 of 10 items passed, 439 s
   fail output_setup/func/SS: -0.092539 ns (at least 0), g_pipe[0].u_partition/scan_out[12] to scan_out[12]; 85 of 908 endpoints miss
   fail setup/func/SS: -0.005805 ns (at least 0), u_reset.local_reset_n_q[1]$_DFF_P_/QN to g_spine[3].u_spine_pipe.request_q[38]$_SDFF_PP0_/D; 8 of 7906 endpoints miss
   fail slew/func/SS: 130 pins over; worst g_pipe[3].u_partition/clk 0.4682 ns (at most 0.32)

There the scan crossing of ``scan_out[12]`` took 180 ps against about 100 ps
in the flow, and the response registers' inputs at the far end of their
crossings had 0.38 to 0.42 ns edges. On commit 6317543 it read::

   PASS  clocks       10 of 10 items passed, 462 s
   fail setup/func/SS: -0.018131 ns (at least 0), scan_in[134] to u_config_broadcast.data_q[318]$_SDFF_PP0_/SI; 3 of 7906 endpoints miss
   fail output_setup/func/SS: -0.041279 ns (at least 0), g_pipe[0].u_partition/scan_out[7] to scan_out[7]; 45 of 908 endpoints miss
   fail hold/func/FF: -0.009858 ns (at least 0), scan_in[28] to g_pipe[1].u_partition/scan_in[12]; 22 of 7905 endpoints miss
   fail pulse_width/func/SS: -0.66745 ns (at least 0), g_pipe[1].u_partition/clk; 8 of 3017 endpoints miss
   fail min_period/func/SS: -0.054322 ns (at least 0), g_pipe[0].u_partition/clk; 8 of 8 endpoints miss
   fail slew/func/SS: 20 pins over; worst g_pipe[3].u_partition/clk 0.4695 ns (at most 0.32)

Every functional path meets there. Of the 20 slew misses, 16 are the eight
partition feeds and the pins they drive, and four are gate inputs up to 9 ps
over. The pulse width, the minimum period and the feed slews come from the
placed views: the placed partition's clock pin takes 474 fF, which a BUFx24
drives with a 0.47 ns edge in sign-off, and its minimum period is 774 ps.
The hold misses are at the partition's scan inputs, whose hold arcs in the
placed view grow with that edge. For these runs the sign-off configuration's
DEF is the final DEF, as at the partition. CI's early sign-off names the
placed DEF on its own command line and passed on it.

Not checked: the top on the routed partition's views, flat timing across
both levels, DRC, LVS, antennas and IR drop of the GDS, the equivalence of
the final netlist, and the full sign-off.
