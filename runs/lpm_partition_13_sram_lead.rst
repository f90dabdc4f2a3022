.. ============================================================================
.. lpm_partition_13_sram_lead.rst  SRAM clock lead of the outer node banks
.. ============================================================================

=============================================
Partition run 13: SRAM clock lead, outer band
=============================================

The plan holds the SRAM clock pins at most 10 ps ahead of the flops' mean.
On the build of commit 29c93b2, whose layout gives the figures of commit
060af88, the outer node banks led by 12.9 ps at SS on extracted wires, where
the clock tree stage had read them 2.3 ps behind. Each outer bank hangs on a
branch of its own, a BUFx2 or BUFx3 driving a BUFx24 leaf in the last row
below the band's floor. The leaf's wire runs about 39 um up the channel to
the clock pin at the far end of the macro's pin edge, and that pin loads
25 fF. At bank 0 the placement estimate gave this wire 27.3 ps with a slew of
70.6 ps at the pin, and the extracted wire gave 17.2 ps and 47.0 ps, although
it has more resistance (836 ohm against 726) and less capacitance (4.6 fF
against 6.5 fF). The leaves of the pin-side banks and result macros stand
within 2.5 um of their pins, and there the two agree within 1 ps. The tree
builder therefore balanced the outer banks on a wire delay that routing
takes back. A trial global route after the tree reads these wires closer to
extraction, but still up to 6 ps slow at banks 0 and 1.

Run 10 showed that a smaller leaf is faster at this load, and that an added
buffer moves cells and routes. A flavour step keeps the cell and its
footprint. On the earlier routed database, taking the eight outer leaves
from SLVT to LVT made those banks 3.9 ps later at SS, and to RVT 11.3 ps
later, at the same cost to the read paths from the banks, which had 7 to
16 ps of setup slack there. The clock tree stage now routes the design once
for a trial after the tree and reads each SRAM's lead on it (commit
857dc01). The leaf and driver of each SRAM's own branch are stepped from
SLVT to LVT and then to RVT, one at a time. A branch whose leaf wire is
over 20 um takes one step for the routed wire's gain, and any branch goes
on while its SRAM leads by more than 7 ps on the trial route. The stepped
buffers are kept from later sizing, and the route stage replaces the trial
route. The stage's log gives each SRAM's steps::

   SRAM g_bank[0].u_bank.u_sram.u_macro      leaf wire  38.8 um, ahead of the flops' mean by   1.5 ps on the trial route,  -2.6 ps after 1 flavour steps
   SRAM g_bank[4].u_bank.u_sram.u_macro      leaf wire  38.2 um, ahead of the flops' mean by  14.2 ps on the trial route,   5.3 ps after 2 flavour steps
   SRAM g_bank[8].u_bank.u_sram.u_macro      leaf wire   1.7 um, ahead of the flops' mean by  -5.1 ps on the trial route,  -5.1 ps after 0 flavour steps

A first version stepped a branch only on its lead at the trial route. It
left banks 0 and 1 unstepped, and they led by 8.8 ps in the final stage.
With the one step for a long leaf wire, the final stage reads::

   Clock at slow  skew  23.3 ps (limit 60), SRAM ahead of the flops' mean by   7.2 ps (limit 10)
   Clock at fast  skew  19.0 ps (limit 60), SRAM ahead of the flops' mean by   0.3 ps (limit 10)

The final stage's figures are given below. Slacks are in ps on extracted
wires, at SS for setup and at FF for hold. Lead and skew are given at SS and
FF. The middle column is the first version, which was not committed.

.. table:: Final figures before and after

   ============================  ===========  ==============  ===========
   Figure                        29c93b2      Lead alone      857dc01
   ============================  ===========  ==============  ===========
   SRAM lead at SS and FF        12.9 / 0.6   8.8 / 0.9       7.2 / 0.3
   Skew at SS and FF             24.7 / 20.2  23.2 / 19.8     23.3 / 19.0
   SRAM lead at the tree stage   -2.3         -1.8            -1.8
   Setup                         +3.3         +5.9            +3.2
   Hold                          +12.3        +12.0           +11.8
   Hold cells, of cell area      4.76%        4.63%           5.19%
   SLVT, of cells                19.2%        29.7%           31.3%
   Cells                         36,496       36,713          37,247
   ============================  ===========  ==============  ===========

The timing group and the clocks check of the sign-off command passed on the
final DEF and GDS of commit 857dc01, but hold fell from +12.2 ps to +7.8 ps,
against the brief's aim of keeping it::

   figures: period_ns=0.72 setup_slack_ns=0.002995 hold_slack_ns=0.007771 timed_endpoints=28768
   SIGNOFF PARTIAL lpm_partition (not signed off): 8 passed

The skew figure of that run was not read out.

The SLVT share rose over the cap of 28%. The outer banks' read paths are
not among the worst paths, which are port paths and the result macros'
reads at the global route stage. The repairs took other ways after the
tree changed, and the ECO's power recovery, which brought the earlier build
from 28.1% at the global route stage to 19.2%, was taken back in both new
builds, because it left less than its 5 ps margin::

   [INFO RSZ-9930] The repair is taken back (WNS 1.791, TNS -24.6, area -1.2%): it saved no area, or it cost slack.

The earlier build was repeated from its placed database and gave the same
figures, so the difference comes from this change and not from the tools.

Not checked: the flat clock report, which needs the top's build on this
partition (at the partition level it finds no partition instance and
fails), the whole sign-off, equivalence, the scan and reset checks, static
drop and the top. The top builds its tree with its own script, which this
change leaves alone.
