.. ============================================================================
.. lpm_partition_04_backend.rst  Back-end stages on the congested floorplan
.. ============================================================================

================================================
Partition run 4: back-end stages, first routes
================================================

The scan stitch, clock tree, global route, detailed route, final and GDS
stages ran for the first time on the floorplan of commit 61507f6, whose
trial global route still overflowed (run 2). These runs judge the stages
for function. Their slack figures rest on a layout that does not route.

Scan stitching took the 4,449 scan flops into 16 chains of 278 and 279.
Cut first from strips across the die, the chains began and ended wherever
their strips did, and in the functional mode the scan ports' 500 ps budgets
failed on the wires to the far ends::

   Startpoint: g_stage[3].u_stage.access_header[24]$_SDFF_PP0_
   Endpoint: scan_out[15] (output port clocked by clk)
                                 -6.9   slack (VIOLATED)

The chains are now sectors round the middle of the scan ports, each running
out through one half and back through the other, so that it starts and ends
beside its ports. The scan port paths then met, with 15.2 mm of chain wire
against 15.5 mm before.

Left to choose, the tree builder took SLVT buffers in one run and RVT in the
next. The RVT tree put the insertion at 327 to 341 ps and needed 1,367 hold
cells. The stage now names the SLVT buffers. The SRAM clock pins stayed on
the register tree, balanced with the flops, so they were not taken off and
hung back on. The stage's check stopped the run as it must when given an
SRAM limit of -20 ps::

   Clock at slow  skew  17.5 ps (limit 60), SRAM ahead of the flops' mean by   5.7 ps (limit -20)
   Error: clock_tree.tcl, 83 clock tree misses its limits: an SRAM 5.745016295797171 ps ahead at slow

A trial sign-off of the first routed result (``--only slack,electrical,clocks``)
failed in all three groups::

   fail slew/func/SS: 333 pins over; worst u_queue.g_entry[3].u_clock_gate.u_cell/SE 1.336 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.072634 ns (at most 0.036), in_tag[7]$_SDFF_PP0_/CLK at 0.2816, mean 0.209
   fail setup/func/SS: -0.58352 ns (at least 0), u_result.g_macro[0].u_sram.u_macro/rd_out[57] to u_result.out_data[9]$_SDFF_PP0_/D

The clock gates' test pins share one net from the OR of ``scan_en`` and
``test_mode``, which case analysis holds at 0, and repair passes over such
nets. The stitch and global route stages now repair design rules, and every
stage its hold, with the test controls free (commit 7b8cf31). No clock gate
pin is among the final stage's slew violations since. The port skew came
from two leaf nets that reached across a result macro and took detours in
the global route. Leaves are now held to 15 um (commit b6f1478), which on
the same placement cut the spread at global route from 115 ps to 62 ps. The
setup misses are the result macros' read data on detours, as in run 2.

The figures of the two full runs are given below, with the placed and tree
figures of the second. Overflow counts the gcell edges still short of free
tracks after the repair's incremental route. Slacks after routing are on
extracted wires.

.. table:: Full runs on the floorplan of commit 61507f6

   =======================  ==============  ==============
   Figure                   Commit f7bfa91  Commit 7b8cf31
   =======================  ==============  ==============
   Setup at clock tree, ps  +13.5           +13.7
   Hold at clock tree, ps   +10.0           +10.0
   Skew at clock tree, ps   17.5 / 22.6     18.0 / 22.3
   SRAM lead, ps            5.7 / 5.0       -7.0 / -3.2
   Overflow                 47              40
   Router violations        16,405          18,310
   Final setup at SS, ps    -576.9          -589.7
   Final TNS, ps            -55,053         -44,805
   Final hold at FF, ps     -39.4           +0.6
   Final skew, ps           109.2 / 98.4    97.5 / 84.3
   Hold cells, of area      3.34%           2.91%
   SLVT, of cells           23.1%           22.8%
   Cells                    33,662          33,522
   =======================  ==============  ==============

Skew and SRAM lead are given at SS and FF. The stages took 9 s for the
stitch, 9 s for detailed placement, 16 s for the tree, 44 s for the global
route, about 5 minutes for the detailed route, which rested after ten
rounds, and 5 s for the final stage. The stitched placed netlist was proved
equal to the RTL. The trial sign-off ran before the repairs of commit
7b8cf31 and was not repeated on this floorplan. DRC and LVS of the GDS, the
shift simulation of the chains and the timing views at the top were not
run.
