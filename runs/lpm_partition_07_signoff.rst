.. ============================================================================
.. lpm_partition_07_signoff.rst  Whole sign-off of the clean partition
.. ============================================================================

===========================================
Partition run 7: whole sign-off, ECO stage
===========================================

The sign-off command ran whole on the partition of run 6, once at commit
fe7e043 and again after the fixes below, on the final DEF, GDS and netlist
of the project's own build. The first run took 22 minutes and failed on
structure, IR drop, DRC, slack and the missing record::

   drop/VDD | 7.2023 % (at most 1), 50.4 mV at input7525 (100.575, 1.35)
   drop/VSS | 11.548 % (at most 1), 80.8 mV at _50544_ (100.602, 2.7)
   setup/func/SS | -0.07501 ns (at least 0), in_valid$_SDFF_PP0_/QN to g_bank[4].u_bank.u_sram.u_macro/wd_in[120]

The drop sat in the central column by the pin edge, and the IR solver's
sources showed no M6 strap below 44 um or above 163 um. The power grid had
left its M6 straps out of the routing blockages that keep the top's two
bands of M6 free, so a third of the partition was fed over 40 um of M5.
The blockages are now lifted while the grid is built (commit 8e0d1ee). The
structure check found the ten reserved response bits constant and twenty
unused request bits unread, which the configuration now lists with their
reasons (commit 3265e77).

The setup misses were fixed by a new ECO stage on the routed database
(commit 35648fc). It reads the extracted wires back into the timer, repairs
setup and hold in an incremental session, recovers SLVT cells off the
critical paths and routes the changed nets again. Without reading the
wires back, the first version repaired against estimates that showed
+46.8 ps where the extracted wires showed -48.0 ps. The repairs behind the
clock tree had swapped 38% of the cells to SLVT, and the recovery brings
the share back to 19.3%. The second whole run, with ``--record``, took 26
minutes::

   FAIL  drc          3 of 4 items passed, 1468 s
   SIGNOFF FAIL lpm_partition (not signed off): 24 passed; failed: ir, drc, slack
   drop/VDD | 1.6599 % (at most 1), 11.6 mV at clkbuf_leaf_57_clk (18.36, 198.45)
   rule/V1.S.3 | 50 of 'Min. corner-to-corner spacing between two V1 instances ...'
   setup/func/SS | -0.035071 ns (at least 0), cfg_valid to u_queue.g_entry[3].g_copy[1].u_clock_gate.u_cell/ENA

.. table:: Sign-off figures of the two runs

   ==============================  ==============  ==============
   Figure                          First run       Second run
   ==============================  ==============  ==============
   Setup at SS, ps                 -75.0           -35.1
   Hold, worst corner, ps          -1.2            +10.9
   Endpoints missing setup         95              40
   IR drop, worst rail             11.5%           1.74%
   DRC markers beyond stock        76              50
   Router violations               0               0
   LVS, equivalence, bench         pass            pass
   Line and branch coverage        100%            100%
   Mutants killed                  not read        96.7%
   Clock latency, skew, ps         not read        229, 44.5
   SLVT, of cells                  25.0%           19.3%
   Cells                           35,852          38,016
   ==============================  ==============  ==============

The remaining misses stand in the pending list. The drop peaks at leaf
clock buffers by the outer edge, 4 um above the nearest M6 strap. The V1
markers are a corner spacing rule that the router's technology LEF does
not carry. The setup misses are the broadcast into the far column copies.
The project's own checks passed on the same build: the shift of all 22
chains, the reset check, hold cells at 6.79% of the area and SLVT at 19.3%
of the cells.

Three grids were tried against the drop. M6 straps 10.96 um apart, which
bring the last one within 1.5 um of the outer edge, left 1.59% with M5
every 5.4 um. M5 every 2.7 um as well gave 0.58% and passed, so the grid
keeps both (commit 063bb09). The denser M5 raised the hold cells
to 7.35% of the cell area, against 7%, and a third whole run on that grid
passed the IR check and failed on port skew (36.4 ps against 36 ps) and
slew at seven scan enable pins, with setup at -45.0 ps. The floorplan check
then found 31.2% of the M6 tracks free, since the straps now cross the
top's bands, and the bands were widened by 2.5 um each. The rebuilt
partition routes with no violation, misses setup by 42.6 ps in the flow and
passes the floorplan check. It was not signed off again.
