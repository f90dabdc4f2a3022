.. ============================================================================
.. carlow_lpm_03_clock_tree.rst  Own clock tree of the top against the stock one
.. ============================================================================

=================================================
Top run 3: trunk, spine H-tree and balanced taps
=================================================

The first tree of the top was the shared tree stage of the partition, run on
the placed top with the partition's placed views. The tree builder hung every
register and the eight partition clock pins on one tree from the port, put
490 ps between the port and the registers at SS, and left the hold repair
2,259 cells, 8.3% of the cell area against the cap of 7%.

The top now builds its own tree in ``flow/carlow_lpm/clock_tree.tcl``, which
the Makefile takes in place of the shared stage. A trunk of two BUFx16f runs
from the port at the north middle down the central channel to a root at the
middle of the spine. The root drives one branch to the middle of each half of
the spine, with a repeater halfway, and each branch drives the taps of its two
columns, so every tap is reached through six cells and about 560 um of wire.
Each tap drives a BUFx24 feed for each partition clock pin, a feed for the
column's spine leaf tree and two drivers that cross the partitions to a feed
at the middle of each strip. The tree builder works below the leaf feeds
alone (``-clk_nets``). Delay cells between each tap and its heads then bring
every group to the latest, where a partition's registers count at its pin
plus the middle of the internal delay that its timing view gives
(``min_clock_tree_path`` and ``max_clock_tree_path``). The placed views give
0 ps there, so on them the partitions are balanced at their pins.

A scratch build in a folder of its own took the routed partition's views
(``make LEVEL=carlow_lpm final BUILD_DIR=... ABSTRACT_STAGE=final
ALLOW_CONGESTION=1``, 502 s with the partition's route), on the scripts of
commit 6d5ac18. Those views give 186.5 to 257.7 ps inside at SS, read at the
sharpest clock edge of their tables, and a clock pin of 1.4 fF. The balance
then put no delay cell before the partition feeds, 9 to 11 before each spine
feed and 4 to 6 before each strip driver. Its figures at the tree stage, after
the column report was mended, are given below, with the partitions'
registers counted inside them.

.. table:: Tree stage on the routed partition's views

   =======================================  ===============  ===============
   Figure                                   SS               FF
   =======================================  ===============  ===============
   Mean of the partitions' registers        471.2 ps         328.4 ps
   Mean of the top's registers              471.5 ps         326.9 ps
   Latest register, inside a partition      509.2 ps         360.5 ps
   Skew over the block                      75.1 ps          63.2 ps
   =======================================  ===============  ===============

Over both corners the spine registers lay within -12.6 to +22.4 ps of their
column's partition mean, the south strip within -3.4 to +13.8 ps and the
request registers within -24.6 to -3.9 ps. The routed scratch build met every
functional path after extraction, with hold +4.9 ps at FF, 5.4% hold cells and
no router violation. It missed only on the partitions' scan ports in the func
mode, 82 scan inputs down to -171.6 ps and 78 scan outputs down to -110.9 ps.

Three faults showed on the way. A placed partition's clock pin drives all its
registers, 474 fF, so a BUFx2 delay cell on two such pins put 5 ns into the
tree, and one tap driving both pins slowed its whole column by about 200 ps.
Each pin now has a BUFx24 of its own. The constraints were read before the
balance, so the port budgets counted from a register chosen on the unbalanced
tree. And every request input missed hold by up to 47 ps at FF, because its
budget is taken from the early arrival at the register nearest the mean and
its capture from the late arrival at its own register, with no pessimism
removal between the two::

   g_spine[7].u_spine_pipe.request_q[90]$_SDFF_PP0_/CLK          285.2   (reference, early)
   g_spine[6].u_spine_pipe.request_q[13]$_SDFF_PP0_/CLK          332.1   (capture, late)
                                                                 -36.2   slack (VIOLATED)

The constraints are now read after the balance, and the request registers in
the north strip are brought 25 ps ahead of the rest (``CLOCK_REQUEST_LEAD``),
within the port skew of 36 ps that sign-off allows. The worst request hold
before repair went from -47.4 ps to -19.2 ps. The lead comes out at 28 to 35
ps at SS and 18 to 26 ps at FF, because the strip branches cross the
partitions on long wires, which scale less between the corners than the
delay cells of the other branches.

The figures at the tree stage are given below. Both runs are on the
partition's placed views, the first on commit 49014f3 with the shared stage,
the second on commit b3f9322.

.. table:: Tree stage on the placed top

   ================================  ==============  ==============
   Figure                            Stock tree      Own tree
   ================================  ==============  ==============
   Insertion to registers, SS        486 to 493 ps   416 to 464 ps
   Insertion to registers, FF        314 to 337 ps   304 to 335 ps
   Skew over all sinks, SS / FF      16.6 / 28.6 ps  48.2 / 30.9 ps
   WNS / TNS at SS                   -31.8 / -1,382  -29.4 / -734
   Hold at FF after repair           +10.1 ps        +0.9 ps
   Hold cells, of cell area          2,259, 8.3%     1,399, 5.1%
   Clock cells, trunk to leaves      420             302
   ================================  ==============  ==============

The stock tree has the smaller skew, but it put every register 490 ps from the
port, and the routed partition would add its 208 ps inside to reach 700 ps,
over the 646 ps limit. The own tree's skew is mostly the request lead. The
setup misses of both are the scan ports of the partitions in the func mode,
taken up in run 4.

The tree stage writes the insertion and the window of each column, against
the mean of its partition registers, to ``7_clock_tree.columns.rpt``, and
stops if the insertion passes 646 ps or a spine or south strip register
leaves the window of 30 ps (the plan, section 7.3). The request registers
meet no partition and are held to the port skew instead. Lines of the final
configuration (run 4) read::

   0      slow   spine          15.6     20.1     22.9
   0      slow   north         -29.4    -28.3    -27.3
   0      slow   south           3.2      7.8     12.4
   Insertion at slow to the latest register 441.9 ps (limit 646)

The lead held the port skew in the trial sign-offs of run 4, on the placed
views. Not checked: the routed scratch build in sign-off, its port skew and
clock pin slews, the tree in the shift mode, and whether the first entry of
the views' clock tree tables, which the balance reads, stands for the edge at
the pins.
