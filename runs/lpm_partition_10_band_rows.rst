.. ============================================================================
.. lpm_partition_10_band_rows.rst  Tapped rows and the clock under the bands
.. ============================================================================

=====================================================
Partition run 10: rows of the column and of the band
=====================================================

The early sign-off of the placed partition failed its tap check, with 4.52%
of the rows over 30 um from a tap (2% allowed). These were the rows under
the central column's placement blockage, whose taps the floorplan had
removed. Keeping the taps stopped the detailed placement, since fixed cells
under a hard blockage fail its placement check. The floorplan now cuts the
column's rows above the port area before the taps go in (commit d459a95),
so that every row left has its taps and end caps::

   PASS  placement    2 of 2 items passed, 12 s
         note: only taps were judged, by the rows and by the 32097 of 32097 cells that lie on one

The first full build on that floorplan routed with no violation but came
out of the final stage with a skew of 68.7 ps at SS, against the limit of
60 ps, where the clock tree stage had read 23.9 ps. Arrivals after the
global route put node banks 2 and 3 at 326 ps against a mean of 230 ps. Their
clock pins lie at the north end of the outer band, inside the top's M6 band
along the outer edge, and a branch buffer at the top of the central column
drove their leaf buffers in the channel west of it. Under that band no
partition layer crosses a macro horizontally (M2 to M4 are the macros' own,
and M6 is the top's), so the branch net went down the column, across below
the band and up the channel again, about 80 um round the macros. Eighteen
clock nets joined two channels inside a band in that build.

Moving such branch buffers out of the band after the tree was built raised
the skew at the clock tree stage to 59.7 ps and left it at 96.2 ps after the
global route, since the global route still joined the sinks inside the
band. The floorplan now removes every row above the outer band's floor
(commit ef9d785), so that the tree and its sinks stay below the band and the
banks' pins in the band are reached straight up their channels. The routed
skew fell to 26.5 ps.

The figures of the three floorplans at the final stage, on extracted wires,
are given below. Slacks are in ps at SS for setup and at FF for hold.

.. table:: Final figures of the floorplans

   ==============================  ================  ===============  ===============
   Figure                          Taps removed      Column rows cut  Band rows too
   ==============================  ================  ===============  ===============
   Commit                          203a99a           d459a95          ef9d785
   Early tap check                 4.52%, fail       pass             pass
   Placed setup                    +8.3              +21.2            +19.5
   Routed setup                    -42.6             -39.7            -47.8
   Routed TNS                      -1,222            -1,400           -872
   Routed hold                     +13.5             +11.7            +11.9
   Router violations               0                 0                0
   Skew at SS and FF               not read          68.7 / 55.0      26.5 / 21.3
   SRAM ahead of the flops, SS     not read          2.1              11.5
   Hold cells, of cell area        7.35%             5.11%            7.36%
   Cells                           38,643            38,127           39,277
   ==============================  ================  ===============  ===============

The worst setup paths are still the broadcast from ``cfg_valid`` into the
clock gates of the queue's column copies (-47.7 ps), and then the read of
pin-side bank 10 into stage 0 (-33.6 ps).

The outer node banks now lead the flops' mean by up to 11.5 ps at SS, over
the 10 ps of the plan. The tree stage read them 5 ps behind the flops. The
extracted clock wires are faster than the tree's estimate everywhere, and
most of all the banks' own 37 um wires up their channels, whose extracted
capacitance is 4.25 fF against about 6.4 fF estimated. Two repairs on the
routed database were tried and not kept. Stepping each leading bank's leaf
buffer down in size made the banks earlier still (12.4 ps), because the
smaller buffer has less intrinsic delay at that load. A buffer added before
each leading bank's pin brought the lead to 6.4 ps but placed one bank 42 ps
late, which took the skew to 56.5 ps and the hold cells to 8.37% of the
cell area. The lead stays in the pending list.

The top, rebuilt on the views of this partition, routed with no violation.
On extracted wires it misses setup by 11.7 ps (TNS -16.9 ps), holds by
+11.0 ps at FF, and its skew is 71.8 ps at SS against 120 ps. Its hold
cells fell to 5.58% of the cell area, from 7.04%.

Not checked in this run: the whole sign-off, which has not been run on
either floorplan.
