.. ============================================================================
.. lpm_partition_12_static_drop.rst  Static drop at the channels' rail ends
.. ============================================================================

==================================================
Partition run 12: rail ends fed, static drop met
==================================================

The whole sign-off of commit 66acb25 failed on static drop alone, with
1.15% (8.03 mV) on VDD at ``hold_3233`` (202.58, 160.65) against the
partition's 1%. The voltage file shows the drop growing by 0.88 mV every
0.22 um along the M1 rail east of the strap at x = 200.29 um, up to the
clock leaf buffer ``clkbuf_leaf_31_clk`` at 201.91 um, so about 6 mV of the
8 mV lay in the rail itself. The channel's VDD rails end at 202.824 um and
the next VDD strap starts at 202.932 um, beyond them, so the bank rows at
the east end of that channel were fed over 2.6 um of M1 from one side. The
regular 2.7 um pitch puts a strap at the end of some channels' rails and
not of others, and the other hot spots (x = 139, 31 and 18 um) were rail
ends 1.5 to 2 um from their strap. The removed band rows only made it
worse by gathering the channel's clock leaves and hold cells in the top
rows.

The grid now gives every rail end whose nearest strap of either net lies
over 1 um away an M5 pair of its own, just inside the end and at least
0.2 um clear of the regular pairs (commit bcb1e27). Nine pairs were added,
at the ends of the four channels' rails, of the central column's rows and at
the east edge. Before the build, a grid rebuilt on the routed layout of
66acb25 with the sign-off's instance powers estimated 0.57% on VDD and
0.54% on VSS, against 1.22% and 0.85% for the old grid by the same script.
A denser M5 pitch (1.8 um) gave 0.57% to 0.90% depending on its offset,
and M2 rails 0.64%, both at a far larger cost in routing tracks.

The partition was rebuilt from the grid stage to final and signed off on
power, ir, routing and timing (``/var/cache/carlow-lpm/partir_sig_1``)::

   PASS  routing      6 of 6 items passed, 619 s
   PASS  slack        36 of 36 items passed, 687 s
   PASS  clocks       10 of 10 items passed, 1372 s
   PASS  power        3 of 3 items passed, 1760 s
   FAIL  ir           2 of 3 items passed, 1948 s
           fail pending/drop/VDD: nothing fails under the pending row lpm_partition:ir:drop/VDD: remove the row

The only failure was the pending row itself, which is now removed. VDD's
worst point is a filler beside ``clkbuf_1_0__f_clk`` (107.62, 85.05) and
VSS's the leaf buffer ``clkbuf_leaf_3_clk`` (109.19, 39.96), both away
from the band.

The figures before and after are given below.

.. table:: Figures before and after the rail-end pairs

   ==============================  ==============  ==============
   Figure                          Commit 66acb25  Commit bcb1e27
   ==============================  ==============  ==============
   Static drop, VDD                1.15%, 8.03 mV  0.53%, 3.68 mV
   Static drop, VSS                0.81%           0.51%, 3.56 mV
   Setup at SS, sign-off, ps       +3.0            +3.3
   Hold, worst corner, sign-off    +12.2           +4.1
   Router violations               0               0
   Global route over capacity      6%, 138%        7%, 140%
   M5 usage, global route          21.06%          21.06%
   Power on the workload, TT       128.6 mW        129.1 mW
   Cells at final                  36,496          35,918
   ==============================  ==============  ==============

Hold at sign-off fell to +4.1 ps, and the flow's own final stage read
-1.9 ps at FF on two ``scan_in`` paths into stage 8. The final stage also
reads SLVT at 31.5% of its cells and the SRAMs 16.8 ps ahead of the flops'
mean at SS. These come from the routing and repair of a new build and were
not traced further in this run.

Not checked: DRC, LVS, antennas and the grid check of sign-off, the GDS
(not rebuilt), the project's shares and floorplan checks, and the top on
this partition's views.
