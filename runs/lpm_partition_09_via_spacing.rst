.. ============================================================================
.. lpm_partition_09_via_spacing.rst  V1 corner spacing at the grid's arrays
.. ============================================================================

=====================================================
Partition run 9: V1 corner spacing at the grid's vias
=====================================================

The partition's sign-off DRC failed on one rule of the kit's deck, V1.S.3,
which asks for 30 nm corner to corner between two V1 cuts that both lack a
5 nm M2 end-cap. A DRC-only sign-off run on the build of commit d459a95
drew 92 of the die's 460 windows and found 106 markers::

   OPEN  drc          3 of 4 items passed, 1800 s
         fail rule/V1.S.3: 106 of 'Min. corner-to-corner spacing between two V1 instances ...' at (143.35, 90.70) ...
         note: the deck ran on 92 of the die's 460 windows; --seed draws others

To see every marker, the deck's V1 rules were also run on the whole GDS
outside sign-off, once on each build below. They found 272 markers on the
same build. Each pairs the outer cut of one of the grid's V1 arrays with a
V1 on the next M2 track. The arrays are the three cuts that join an M1 rail
to the stack up to an M5 strap. Of the other cuts, 161 were signal vias and
111 were the V1 cuts inside scan flops (SDFHx1 to SDFHx3). No marker paired
two signal vias. The stack's M2 ends 5 nm past the outer cuts, which is the
V2 pad's enclosure (the V1 via rule's own M2 ends at 2 nm), and the deck
takes a 5 nm end as none. The first M2 track lies 45 nm from the rail's
centre, so the cuts stand 27 nm apart across the track and 3 to 14 nm along
it, 27.2 to 28.8 nm corner to corner. This also explains why the count
rose from 50 to 140 between the second and third whole sign-off runs of
run 7, when the M5 straps went from 5.4 um to 2.7 um apart and the stacks
on every rail doubled.

The first attempt gave the router the rule, in a copy of the technology
LEF written into the build, as a cut spacing table on V1 with a run length
of 0. It asks for 30 nm between cuts whose projections do not overlap and
keeps 18 nm between cuts that do. The router's rule report listed the table
as held, and it removed all signal via pairs, but the 110 scan flop pairs
stayed, since no route moves a cell's own cut. The detailed route also
spent about five minutes on its last twenty violations, and took 432 s
against 156 s. It was not kept.

The fix gives the grid's V1 arrays a 6 nm M2 end, so that their outer
cuts have an end-cap. The former pairs then come under V1.S.2 (23 nm) and
V1.S.4 (27 nm), which they meet. The enclosure was first set in the LEF's
via rule, which the grid script reads (commit f0da35d). That removed every
marker, but the placer reads the grid's M2, and every cell moved. One build
missed setup by 90.1 ps against 39.7 ps, and the merged one came out of the
ECO stage with 38.0% SLVT cells against 19.1% on the same commit without the
change. The detailed route stage now sets the enclosure on the placed
database instead (commit 8009fab), and the kit's LEF is read unchanged.
Placement, clock tree and global route are then those of the commit before
it, and the detailed route took the same course and gave the same wire
length and via count. The deck's V1 rules then found no marker of any kind
on the whole die.

The builds after the fix are of commit 8009fab, and the later merge of
commit e1c8cac, which changes only the floorplan check, left every stage of
that build as it was. The figures of the builds are given below. Slacks are
in ps at SS for setup and at FF for hold, on extracted wires from the final
stage. Route times are wall times of the detailed route stage at 4 threads,
with other builds on the machine, and wire length and vias are those of that
stage.

.. table:: V1 markers and flow figures before and after

   ==============================  ===========  ===========  ===========  ===========
   Figure                          Before       Router rule  Before       After
   ==============================  ===========  ===========  ===========  ===========
   Commit                          d459a95      d459a95      e2f814b      8009fab
   V1.S.3, sign-off windows        106          not run      not run      0
   V1.S.3, whole die               272          110          254          0
   Signal via pairs                161          0            158          0
   Scan flop pairs                 111          110          96           0
   Router violations               0            0            0            0
   Detailed route, s               156          432          285          297
   Wire length, um                 676,835      677,156      666,550      666,550
   Vias                            507,093      507,692      505,392      505,392
   Setup                           -39.7        -41.9        -47.8        -47.7
   TNS                             -1,400       -1,628       -872         -875
   Hold                            +11.7        +5.8         +11.9        +11.9
   SLVT, of cells                  25.5%        25.5%        19.1%        19.1%
   Hold cells, of cell area        5.11%        5.16%        7.36%        7.36%
   Stock markers, sign-off         47,270       not run      not run      47,317
   ==============================  ===========  ===========  ===========  ===========

The DRC-only sign-off run after the fix, which took the routing and LVS
checks along, found no V1.S.3 marker in its 92 windows and no rule beyond
the stock ones. Its one failing item was the pending row of the rule,
which is now removed::

   PASS  lvs          7 of 7 items passed, 252 s
   PASS  routing      6 of 6 items passed, 572 s
   FAIL  drc          3 of 4 items passed, 1563 s
         fail pending/rule/V1.S.3: nothing fails under the pending row lpm_partition:drc:rule/V1.S.3: remove the row
         note: the deck ran on 92 of the die's 460 windows; --seed draws others
         note: 47317 markers lie in 12 rules that stock blocks break too, and are not judged

Not checked in this run: the whole sign-off of the partition, and the top,
whose detailed route takes the same step but was not rebuilt. Sign-off's
DRC draws a fifth of the windows, so the whole-die figures come from the
deck's V1 rules alone, run outside sign-off. The deck's M2, M3 and V2 rules
were run on the whole die of the first build and of the build after the
fix, and found no M2 or M3 marker on either, and one V2.M3.AUX.2 marker, a
stock rule, on each. The deck's other layers were read only in the sign-off
windows. The static drop was not read again, since the change adds 1 nm of
M2 at each end of an array.
