.. ============================================================================
.. lpm_partition_08_config_broadcast.rst  Broadcast, scan order and slew repair
.. ============================================================================

==============================================================
Partition run 8: configuration broadcast, scan order and slew
==============================================================

The partial sign-off of the partition at commit d459a95 (slack, clocks and
electrical, on the project's own final DEF and GDS) failed on setup, port
skew and slew::

   setup/func/SS: -0.050162 ns (at least 0), cfg_valid to u_queue.g_entry[0].g_copy[1].u_clock_gate.u_cell/ENA; 86 of 14275 endpoints miss
   port_skew/func/SS/clk: 0.040169 ns (at most 0.036), u_queue.g_entry[2].g_copy[2].data[127]$_SDFF_PP0_/CLK at 0.2649, mean 0.2247; 12 of 2339 port registers over
   slew/func/SS: 5 pins over; worst _47817_/C2 0.3313 ns (at most 0.32)

The setup misses were the queue's clock gates. Each entry and each of its
four column copies had a gate enabled by ``cfg_valid`` and the tail
pointer. ``cfg_valid`` arrives 400 ps after the registers' mean clock
(246 ps at SS), while a gate's clock reaches it at 110 ps, since the gate
sits upstream of its own branch, and the gate takes 52 ps of setup. That
left 112 ps from the pin to the gates under the far columns, which the
broadcast's buffer tree took 160 ps to reach. The entry at the tail now
takes the broadcast on every edge while it is free, and its gates are
enabled from the head and tail registers alone (commit d6a685c), so the
word of a write is still in its entry from the edge at which ``cfg_valid``
is sampled, and ``cfg_valid`` reaches no gate. A free entry is never read.
The cost is the clock of one entry's 526 registers in every cycle in which
the queue is not full. Nothing changes at the pins, and the implementation
specification describes the capture in section 3.3.

With the gates out of the way, the broadcast's data bits into the copies
became the worst paths, at -37.7 ps in the flow on a later build::

   cfg_data[103] (in) 648.4 -> _38055_/Y (AND2x6) 694.7 -> ... -> u_queue.g_entry[1].g_copy[2].data[103]$_SDFF_PP0_/D 910.9, required 873.2

The AND gate was the copies' synchronous reset, which stood on the way of
every broadcast bit to its 16 copies. The copies now have no reset (commit
19b13f3), which takes the gate off those paths and 174 cells off the
synthesized netlist. The implementation specification (section 9) and the
interface specification (section 8) say that they alone have no reset.

The hold cells took 7.36% of the cell area at commit ef9d785, against 7%,
and 6.79% to 7.51% in the builds of this run before the change below.
Most of them stood on the scan chains. Tracing each flop's scan input back
to the flop before it in the chain on the final DEF of commit d6a685c gave
the counts below. A shift between two flops behind different
clock gates needed a hold cell in about half the links, and a shift inside
one gate almost never did.

.. table:: Hold cells on the scan inputs, commit d6a685c

   ======================================  =====  ==========
   Link in the chain                       Links  Hold cells
   ======================================  =====  ==========
   Both flops behind one clock gate        2,539  94
   Flops behind different gates or ports   3,482  1,876
   ======================================  =====  ==========

The chains are still stitched by location, but each half of a chain's
sector now takes the flops of one clock gate in a row, the groups in order
of their mean distance from the scan ports (commit 4eb348a). On the final
build the links between groups fell to 710, with 400 hold cells on them.
The chains' wire grew from 22,453 um at commit d459a95 to 39,014 um.

The slew misses were at different pins in each build: an INVx1 driving four
AO332 inputs at the pin edge at commit d459a95, two buffers in another
build, none in a third. They appear on the routed wires after the last
repair. The ECO stage now counts the slew misses on its extracted wires,
with the test controls free, and if there are any repairs them with a
margin of 5% and routes the changed nets again (commit f55578f). A first
version (commit bc1138c) repaired before the ECO's route, found nothing to
repair and left the misses that the route then made.

The port skew was at copy registers whose clock came late. In a build of
commit bc1138c the copy registers up to 48 ps behind the mean hung on
leaf buffers in the rows along the outer edge, fed by a branch net of
116 um between two buffers 25 um apart. Under the top's outer M6 band no
partition layer crosses a macro horizontally, so that net ran round the
macro between the central column and the channel. The floorplan of commit
ef9d785 removes the rows under that band for the same cause at the node
banks, and it was merged before the last build.

The last build, after merging that floorplan, read -0.6 ps in the flow and
-1.1 ps at sign-off on four copy registers of the far column::

   setup/func/SS: -0.001071 ns (at least 0), cfg_data[115] to u_queue.g_entry[2].g_copy[3].data[115]$_DFF_P_/D; 4 of 14275 endpoints miss

The port buffer on that path was a BUFx2 in RVT, which drove 18 fF with a
149 ps slew, since the ECO's power recovery had sized it down to a slack of
zero before the changed nets were routed again. The ECO's setup repairs and
its recovery now keep a margin of 5 ps (commit 1a2a5e8). That build reads
+3.0 ps in the flow, and its SLVT share fell from 27.6% to 19.2%.

The figures before and after are given below. Sign-off figures are from
``signoff run signoff/lpm_partition.toml --only slack,clocks,electrical``
on each build's final DEF and GDS, flow figures from the final stage's
report, and shares from ``make check_shares``. The second column is the
enable change alone, the third the merged floorplan, and the last the
merge of the grid's via change (commit 8009fab), which is the final
measurement. Every item of the three groups passes there.

.. table:: Figures before and after

   ============================  ========  ========  ========  ========  ========
   Figure                        d459a95   d6a685c   22b5764   1a2a5e8   060af88
   ============================  ========  ========  ========  ========  ========
   Setup at SS, sign-off, ps     -50.2     -13.7     -1.1      +1.6      +3.0
   Endpoints missing setup       86        17        4         0         0
   Hold, worst corner, ps        +5.2      +11.8     +11.7     +12.2     +12.2
   Port skew, ps                 40.2      25.0      12.7      12.7      12.7
   Clock skew, sign-off, ps      56.7      38.5      23.5      23.5      23.5
   Pins over the slew limit      5         0         0         0         0
   Setup at SS, flow, ps         -39.7     -14.7     -0.6      +3.0      +3.3
   Hold cells, of cell area      6.79%     7.51%     4.98%     5.03%     5.03%
   SLVT, of cells                25.5%     29.2%     27.6%     19.2%     19.2%
   Cells                         38,127    38,517    36,496    36,496    36,496
   ============================  ========  ========  ========  ========  ========

The bench and coverage passed on the RTL of commit 19b13f3, with no
refused write at line rate, 1,190.3 Mpps on the lowest pipe and full
coverage. On the final netlists of commits 1a2a5e8 and 060af88 the equivalence check
proved equality with the RTL, and the scan shift check and the reset check
passed. The setup slack of +3.0 ps leaves little for the next change of
the layout.

The outer node banks lead the flops' mean by 12.9 ps at SS in the flow,
against the plan's 10 ps, which stays in the pending list with that figure.

Not checked: the whole sign-off, the mutants on the changed RTL, the top
level on this partition's views, and the top's own chains with the new
stitch order (the top has no clock gates, so its order is unchanged). The
clock power of the free entry was not measured.
