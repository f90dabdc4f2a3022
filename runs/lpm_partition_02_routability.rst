.. ============================================================================
.. lpm_partition_02_routability.rst  First full placement and its routability
.. ============================================================================

===========================================
Partition run 2: placement and routing room
===========================================

At commit 0ae961b the partition's RTL synthesized to 24,668 cells with 4,449
registers, against the 34,000 cells that the plan expects. After the scan
swap, timing-driven placement and repair it held 30,517 standard cells and
6,932 taps, at 61.7% utilization against the 62% of the plan. Setup met at
SS with 36.3 ps to spare, with scan flops, clock gates, the 5% derates, the
10% SRAM derate and 20 ps of uncertainty in, and ideal clocks.

A trial global route of that placement, outside the flow, left 47,484 gcell
edges short of tracks, 31,528 of them on M6, and 18% of the die over what
detailed routing can fill. The overflow lay over the outer band beside the
logic band, along the pin strip and round the central column. Over the
macros M6 is the only horizontal layer, and the two free bands for the top
took a third of it there. The configuration pins stood over the result
macros, whose port buffers found rows only in the column, so 128 data wires
ran along the 0.54 um pin strip.

Four changes followed, each measured by the same trial. The configuration
and test pins moved to the channel mouths, the top's free third of M6 became
one band along the pin edge, the M6 straps went from 5.4 um to 10.8 um
apart, and the placement density went from 0.60 to 0.50. A density of 0.45
gave less overflow but 33 ps less setup slack than 0.50. Taking the channel blockages out
again raised the overflow by 43%, so they stay.

.. table:: Trial global route after each change

   ==========================================  ============  ===========  ===============
   Floorplan                                   Overflow      Of it on M6  Placed WNS, ps
   ==========================================  ============  ===========  ===============
   Commit 0ae961b                              47,484        31,528       +36.3
   Pins at the channel mouths                  35,523        28,044       +26.8
   One free M6 band along the pin edge         32,166        15,009       +20.2
   M6 straps 10.8 um apart                     19,774        7,993        +35.7
   Density 0.50 (commit 32bffeb)               15,387        not read     +18.2
   Density 0.45                                12,476        not read     -14.6
   Density 0.50, no channel blockages          21,985        not read     +35.5
   ==========================================  ============  ===========  ===============

The placed figures at commit 32bffeb are 30,740 standard cells, 61.7%
utilization and 18.2 ps of setup slack, with 20.9% of the cells SLVT
against the 28% cap. The worst placed path runs from a stage's token into a
bank's write data::

   Startpoint: g_stage[8].u_stage.out_payload[12]$_SDFF_PP0_
   Endpoint: g_bank[0].u_bank.u_sram.u_macro

The trial route still has the central column and the logic band over their
tracks, and timing on its wires reads -695 ps. The worst path there is a
result macro's read data, whose wire to the result mux grows to 64 fF on a
detour. Routing the partition clean needs more than these settings, and the
figures rest on the estimate of a trial route without a clock tree. Hold was
read before any hold repair, and the IR drop of the sparser M6 straps was
not analysed.
