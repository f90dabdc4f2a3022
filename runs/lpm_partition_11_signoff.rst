.. ============================================================================
.. lpm_partition_11_signoff.rst  Whole sign-off after the broadcast and via fixes
.. ============================================================================

======================================================
Partition run 11: whole sign-off, one item left open
======================================================

The sign-off command ran whole, with ``--record``, on the partition of
commit 66acb25. That build holds the band rows of run 10, the queue's
pointer-enabled clock gates and stitch order of run 8 and the M2 end caps of
run 9. It took 44 minutes with other runs on the machine and failed on
static drop alone::

   PASS  slack        36 of 36 items passed, 1371 s
   PASS  clocks       10 of 10 items passed, 2196 s
   PASS  drc          3 of 3 items passed, 2626 s
   FAIL  ir           1 of 2 items passed, 2143 s
           fail drop/VDD: 1.1466 % (at most 1), 8.03 mV at hold_3233 (202.581, 160.65)
   SIGNOFF FAIL lpm_partition (not signed off): 26 passed; failed: ir

The worst setup path is now a broadcast data bit into its column copy, and
the worst hold path a scan link between two input registers::

   setup/func/SS | 0.002997 ns (at least 0), cfg_data[121] to u_queue.g_entry[2].g_copy[3].data[121]$_DFF_P_/D
   hold/func/FF  | 0.012205 ns (at least 0), in_verdict[1]$_SDFF_PP0_/QN to in_verdict[2]$_SDFF_PP0_/SI

The drop peaks in the top row below the outer band, in the east channel
beside bank 7. Run 10 removed the rows above the band's floor, and with
them their M1 rails, and the channel's own cells (address muxes, clock
leaves for the banks' pins in the band and their hold cells) now gather
in the rows below it. The M6 straps that feed that corner lie 5.9 um below
and 5.1 um above it, over the M5 straps of the channel. The grid was not
changed in this run, and the item stays in the pending list. VSS reads
0.81%.

The whole sign-off figures of the last run before these changes and of
this one are given below.

.. table:: Whole sign-off figures

   ==============================  ==============  ==============
   Figure                          Commit 063bb09  Commit 66acb25
   ==============================  ==============  ==============
   Verdict                         FAIL            FAIL
   Failed checks                   clocks, slew    ir
   Open checks                     drc, slack      none
   Setup at SS, ps                 -45.0           +3.0
   Hold, worst corner, ps          +9.5            +12.2
   Clock skew, ps                  not read        23.5
   Port skew, ps                   36.4            12.7
   Worst data slew at SS, ps       338             239
   DRC markers beyond stock        140             0
   Static drop, VDD                0.58%           1.15%
   Mutants caught                  96.7%           96.7%
   Line and branch coverage        100%            100%
   Cells at synthesis              27,447          27,277
   Power on the workload, TT       127.4 mW        128.6 mW
   ==============================  ==============  ==============

LVS, equivalence, gate-level simulation, crossings, constraints, the grid's
structure and the routing checks passed in both runs. The record check
wrote its 16 figures to ``runs/signoff.csv``.

Not checked: the drop with a denser grid under the band, which needs the
grid and the layout to be built again, and the partition inside the top by
sign-off, which reads the partition's abstract and views only.
