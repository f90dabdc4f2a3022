.. ============================================================================
.. lpm_partition_01_channels.rst  Keep-outs of the partition's pin channels
.. ============================================================================

=====================================
Partition run 1: the pin channels
=====================================

The first placements of the partition's RTL put stage logic into the 16 um
channels between facing macros. Of the 7,650 cells there, only 2,039 were
on a net of a macro pin, and the placer's routing estimate put the worst
5% of the die at 1.22 of its tracks in both directions. The channels carry
the macros' pin wiring and should hold only the banks' own cells.

A blockage that holds each channel to a fifth of its rows was tried first.
Global placement kept to it, but the legalizer takes such a blockage for a
full one, and it moved every cell that stood under it to the nearest free
row, by 3.4 um on average and up to 85.9 um. The setup slack, 37.2 ps after
repair, fell to -435.5 ps. The worst path after legalization ran from the
input register's valid bit to a bank's write data, through a write-data mux
that had been moved out of its channel::

   Startpoint: in_valid$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
   Endpoint: g_bank[0].u_bank.u_sram.u_macro
        1   28.1  263.7  170.4  858.9 v _32530_/Y (AO32x1_ASAP7_75t_L)
        1   18.1  163.7  128.3 1057.3 v _32531_/Y (AO221x1_ASAP7_75t_SL)
                  134.8   28.3 1085.5 v g_bank[0].u_bank.u_sram.u_macro/wd_in[118] (fakeram_256x128)

The fix keeps 2 um of rows free beside each pin edge, past the 1 um halo,
for the bank's address muxes, half selects and write-data buffers, and puts
a full blockage over the middle of each channel. The legalizer then moved
cells by 0.3 um on average. The results of the three floorplans are given
below.

.. table:: Channel keep-outs

   ====================================  ========  =============  ================  ================
   Channel floorplan                     WNS, ps   Channel cells  On a macro net    Routing estimate
   ====================================  ========  =============  ================  ================
   No blockage                           +9.1      7,650          2,039             1.22 / 1.22
   Blockage to 20% density               -435.5    (moved out)    not counted       1.14 / 1.15
   Full blockage, 2 um of rows kept      +23.0     6,202          1,884             1.16 / 1.12
   ====================================  ========  =============  ================  ================

These trials ran on the flow before its first commit, with a 1 um halo,
and the fix went in with commit 51b01fa. The strips beside the pin edges
still take some stage logic, since the
placer is not told which cells belong to a bank. Routing was not run, so the
gain in the channels rests on the placer's estimate alone. The partition's
RTL changed between these trials, which moves the slack by some tens of ps
from run to run.
