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
between them from repair, like the request and response crossings. Three
more steps followed. The tree stage balanced on placement estimates, which
read the leaf trees 25 to 35 ps later than the router's wires did, so it now
routes globally before the balance and repairs on the routed wires. Hold
repair then took 2,396 cells, 8.5% of the cell area against the cap of 7%,
most of them one to three BUFx2 on each request input, so the top offers the
kit's HB delay cells to hold repair alone (``HOLD_CELLS``). Last, the top's
own clock nets were named after the cells that drive them, and the sign-off
timer took their parasitics for pins of those cells and timed the tree with
no wire (STA-1652), so they now carry a name of their own.

The final-stage figures of each step are given below, at SS for setup and at
FF for hold, on extracted wires.

.. table:: Final stage of each step

   ===========================  ======  ======  =====  ===========  ===========  ===
   Step and commit              WNS     TNS     Hold   Hold cells   Skew SS/FF   DRC
   ===========================  ======  ======  =====  ===========  ===========  ===
   Own tree, b3f9322            -151.4  -6,519  -0.2   2,246, 8.1%  80.4 / 57.6  0
   Scan crossings, 5632860      -31.2   -648    -1.1   2,090, 7.1%  83.8 / 57.8  0
   Balance on routes, cc5c8d6   -26.5   -228    -0.4   2,396, 8.5%  65.3 / 40.0  0
   Hold cells, 0fd80f3          -22.9   -263    +0.5   1,614, 4.6%  65.8 / 39.9  0
   Wide M7 crossings, trial     -43.8   -700    +8.8   1,587, 4.6%  58.6 / 37.2  600
   ===========================  ======  ======  =====  ===========  ===========  ===

The trial put every kept crossing on M7 at 0.16 um, the next width that the
kit's width table allows, to cut the crossings' resistance. The global route
then read the reset crossings 186 ps late, and the detailed router left 405
``Rect Only`` and 191 metal spacing markers where the wide wires met the pins,
so it was not kept. Renaming the clock nets changed no figure of the flow.

The stages of commit 0e6de51 are given below. Overflow counts the gcell edges
still short of tracks after the repair's incremental route. Slacks before the
final stage are on global-route estimates and after the stage's repair.

.. table:: Stages of commit 0e6de51

   ======================  ========  =======  =====  ========  ===  ===========  ===========  ======  ==========
   Stage                   WNS       TNS      Hold   Overflow  DRC  Hold cells   Skew SS/FF   Cells   Wall time
   ======================  ========  =======  =====  ========  ===  ===========  ===========  ======  ==========
   Placement               +28.6     0        +9.6   not run   -    0            ideal        13,383  38 s
   Clock tree              -48.1     -313     -5.3   -         -    961, 3.2%    59.1 / 33.6  14,639  37 s
   Global route            -26.5     -231     -5.4   0         -    1,614, 4.6%  57.2 / 34.6  16,315  10 s
   Detailed route          -         -        -      -         0    -            -            16,315  12 s
   Final, extracted        -22.9     -263     +0.5   -         -    1,614, 4.6%  65.8 / 39.9  16,315  8 s
   ======================  ========  =======  =====  ========  ===  ===========  ===========  ======  ==========

At the final stage the insertion is 345.7 to 411.5 ps at SS and 251.2 to
291.1 ps at FF, against the limit of 646 ps. Hold at SS is +24.1 ps. SLVT is
5.1% of the cells. The 24 endpoints that miss are all scan ports of the
partitions in the func mode, 23 scan outputs down to -22.9 ps and one scan
input at -8.4 ps. The flow's electrical report lists only the eight partition
clock pins, with 393 to 401 ps edges against the view's 320 ps, because a
placed partition's clock pin carries 474 fF. The top's GDS, with the partition's
merged in, took 35 s to stream (229 MB), and the partition's own route to its
GDS 240 s in the same build folder.

A trial sign-off of this result (``--only slack,electrical,clocks``) took 441
s and passed the clocks group, the request lead included::

   PASS  clocks       10 of 10 items passed, 439 s
   fail output_setup/func/SS: -0.092539 ns (at least 0), g_pipe[0].u_partition/scan_out[12] to scan_out[12]; 85 of 908 endpoints miss
   fail setup/func/SS: -0.005805 ns (at least 0), u_reset.local_reset_n_q[1]$_DFF_P_/QN to g_spine[3].u_spine_pipe.request_q[38]$_SDFF_PP0_/D; 8 of 7906 endpoints miss
   fail hold/func/FF: -0.004334 ns (at least 0), scan_in[41] to g_pipe[2].u_partition/scan_in[9]; 9 of 7905 endpoints miss
   fail pulse_width/func/SS: -0.66653 ns (at least 0), g_pipe[1].u_partition/clk; 8 of 3017 endpoints miss
   fail min_period/func/SS: -0.054322 ns (at least 0), g_pipe[0].u_partition/clk; 8 of 8 endpoints miss
   fail slew/func/SS: 130 pins over; worst g_pipe[3].u_partition/clk 0.4682 ns (at most 0.32)

Sign-off reads the wires slower than the flow's extraction. The scan crossing
of ``scan_out[12]`` takes 180 ps there against about 100 ps in the flow, and
the 7 um from a partition feed to its pin 94 ps, so the scan outputs miss by
93 ps there and by 23 ps in the flow. The other slew misses are the
response registers' inputs at the far end of their crossings, 0.38 to 0.42
ns. The pulse width, minimum period and clock pin slews come from the placed
views: the placed partition's clock pin takes 474 fF, and its minimum period
is 774 ps. For this run the sign-off configuration's DEF is the final DEF,
as at the partition. CI's early sign-off names the placed DEF on its own
command line and is not affected.

Not checked: the top on the routed partition's views, flat timing across
both levels, the shift mode beyond the trial's slack, DRC, LVS, antennas and
IR drop of the GDS, the equivalence of the final netlist, and the full
sign-off.
