.. ============================================================================
.. carlow_lpm_13_port_skew.rst  Port skew, output budgets and kept-net hold
.. ============================================================================

===========================================================
Top run 13: port skew, output budgets and hold on kept nets
===========================================================

Top run 12 passed sign-off with a port skew of 35.1 ps against the limit of
36 ps, which left 0.9 ps for any later change to the tree or an ECO. The aim
is 30 ps or less without giving back setup or hold at either level. Each
attempt below rebuilt the top from its clock tree stage on the placed top
and the partition of the signed-off build of 72e8a3c, at eight threads, and
was judged on the final stage's extracted wires. The partition was not
changed.

1. Cause
========

Sign-off measures the port skew from the mean clock arrival of all 3,009
flops of the top, at each corner. The final stage of run 12 gave the
following offsets at SS, read with the flow's extraction, which matched
sign-off's 35.1 ps to 0.1 ps.

.. table:: Port registers against the flops' mean at SS, run 12, in ps

   =====  =================  ==================
   Pipe   Request registers  Response registers
   =====  =================  ==================
   0      -14.0 to -11.6     -6.0 to -4.8
   1      -13.5 to -11.9     -8.9 to -7.8
   2      -34.2 to -32.7     -7.7 to -6.6
   3      -35.1 to -33.3     -8.5 to -7.2
   4      -19.0 to -17.5     +7.9 to +8.7
   5      -19.1 to -16.8     +5.2 to +6.0
   6      -20.3 to -18.0     +0.9 to +2.1
   7      -20.2 to -18.2     +0.8 to +2.0
   =====  =================  ==================

Each group spreads over 3 ps at most, so single registers do not set the
figure, as the plan had assumed. The request registers of column 1 (pipes 2 and 3) do. The
clock tree stage's balance had left that strip 14.4 ps early at SS and
6.5 ps late at FF::

   Clock group column 1 north        3 delay cells, off the latest by 14.4 / -6.5 ps

Every strip of both edges showed the same sign pattern, early at SS and late
at FF, by 3 to 14 ps. A strip's branch crosses a partition on M7 to its
feed, and the delay of that wire scales less over the corners than the
cells of the partitions' trees, against which the balance is struck. The
balance adds SLVT delay cells while the worse corner comes nearer, so it
stops where the two corners' errors are about equal and opposite, and a
15 ps lead then grows to 30 ps and more at SS.

2. Attempts
===========

The first attempt counted a request strip as placed anywhere between its
lead and the target, so that its lateness at FF cost nothing. The strips of
columns 1 to 3 took one more delay cell each and the port skew fell to
25.9 ps. The request registers then stood later at both corners, which
moved the flops' mean by 3.5 ps at SS and 2.3 ps at FF, and with it the
budgets of the response outputs. Their hold at FF took 487 more hold
cells, and setup at SS fell to -6.7 ps on ``rsp[91]``. The attempt was
dropped.

The second attempt met the corner pattern itself. A delay cell of a higher
threshold adds more delay at SS than at FF, so after the balance each
group's SLVT delay cells are taken to LVT or RVT, one at a time, while that
brings the worse corner nearer. On every group this moved the response
strip of column 1 later at SS, and setup fell to -21.7 ps on the outputs
of pipe 2. On the request strips alone the balance read them 4.2 to 5.0 ps
early at SS, and the ECO ended at +5.5 ps, but the final stage read -5.1 ps
on ``rsp[85]``.

The third attempt followed that gap between the ECO and the final stage.
Both read the constraints, and with them the register nearest the mean
from which every port budget counts, before their wires are extracted, on
two different databases. They chose different registers, and the response
outputs' required time moved by 10 ps. With ``BUDGETS_ON_WIRES = 1`` at
the top, as in the partition, both read the constraints again on the
extracted wires, as sign-off does, and both read setup at +7.0 ps.

Hold at FF then read +2.8 ps, on the scan crossing from
``g_spine[3].u_spine_pipe.response_q[69]`` to the SI pin of
``g_spine[4].u_spine_pipe.response_q[1]``, which runs straight from one
register to the next between the south strips of columns 1 and 2. The net
is kept from repair, and the hold repair passed over it (RSZ-0064). A hold
repair of the whole block on the released net added 706 hold cells, most
on the request inputs, and setup fell to +1.8 ps. The ECO now gives each
load pin of a kept net under the hold margin its own hold cells, one at a
time, up to three. This crossing took one HB1xp67 in RVT and reads +17.7 ps
in the ECO.

3. Results
==========

The build of commit d65afea from a clean checkout by ``make signoff``
(``carlow_lpm_14_make_signoff.rst``) gave the same final stage as the last
attempt, and the whole sign-off of the top passed on it. Its clocks check
reads::

   PASS  port_skew/func/SS/clk  0.026793 ns (at most 0.036), g_spine[3].u_spine_pipe.request_q[32]$_SDFF_PP0_/CLK at 0.4244, mean 0.4512; 0 of 1536 port registers over
   PASS  port_skew/func/FF/clk  0.014795 ns (at most 0.036), g_spine[3].u_spine_pipe.request_q[32]$_SDFF_PP0_/CLK at 0.3009, mean 0.3157; 0 of 1536 port registers over

The port registers now stand as given below, read with the flow's
extraction.

.. table:: Port registers against the flops' mean at SS, run 13, in ps

   =====  =================  ==================
   Pipe   Request registers  Response registers
   =====  =================  ==================
   0      -16.3 to -13.7     -9.8 to -8.6
   1      -15.7 to -14.1     -11.5 to -10.6
   2      -26.3 to -24.6     -10.3 to -9.1
   3      -26.7 to -25.0     -11.6 to -10.3
   4      -18.4 to -16.7     +3.8 to +4.6
   5      -18.7 to -16.6     +1.8 to +2.7
   6      +2.2 to +4.2       +0.7 to +2.0
   7      +1.9 to +4.2       +0.3 to +1.2
   =====  =================  ==================

The request strip of column 3 took two slower cells and lost its lead at
SS, while that of column 1 took one and still leads by 26.7 ps. The balance
judges the strips on the global route before the repairs, and the routed
strips came out up to 10 ps off that estimate, in both directions. The
figures of each attempt, on the final stage's extraction, are given below.

.. table:: Final stage of each attempt

   ==============================  ========  =========  =========  =========  =========  =========
   Figure                          Run 12    Attempt 1  Attempt 2  Request    Budgets    Kept-net
                                                                   strips     on wires   hold
   ==============================  ========  =========  =========  =========  =========  =========
   Port skew at SS, ps             35.0      25.9       27.7       26.8       26.7       26.7
   Setup at SS, ps                 +2.7      -6.7       -21.7      -5.1       +7.0       +7.0
   Hold at FF, ps                  +6.7      +8.2       +6.6       +3.9       +2.8       +11.7
   Hold cells, of cell area        4.53%     5.54%      5.05%      5.17%      4.64%      4.65%
   Cells                           17,225    17,391     17,260     17,454     -          17,288
   ==============================  ========  =========  =========  =========  =========  =========

The port skew of attempts 2 and the request strips is the bound that the
flops' earliest arrival gives, since those builds were not read register by
register. The last column is the flow of d65afea. Against run 12 the top
gained 5.3 ps of setup at sign-off (+8.0 against +2.8 ps) and 5.0 ps of hold
at FF (+11.7 against +6.7 ps), and its hold cells rose from 4.53% to 4.65%
of the cell area. The partition was not changed, and its ECO found no kept
net under the hold margin.

4. Hold at the top
==================

In run 12 the worst hold paths at FF, in both modes, were these, from
sign-off's report::

   +6.7 ps   g_spine[3].u_spine_pipe.response_q[69]  to  g_spine[4].u_spine_pipe.response_q[1] SI
   +11.3 ps  g_spine[6].u_spine_pipe.response_q[0]   to  g_spine[5].u_spine_pipe.response_q[69] SI
   +12.4 ps  u_reset.u_sync.second_stage             to  g_spine[4].u_spine_pipe.partition_request_q[16] SI
   +13.1 ps  u_reset.local_reset_n_q[2]              to  g_spine[4].u_spine_pipe.partition_request_q[67] SI
   +14.5 ps  g_spine[0].u_spine_pipe.response_q[5]   to  g_spine[0].u_spine_pipe.response_q[91] SI

Run 9's worst path, +10.7 ps, ran from the reset synchronizer's second stage
to ``partition_request_q[78]`` of pipe 4. In run 12 the two worst paths were
scan crossings between the south strips of adjacent columns, which run from
a register's QN straight to the next column's SI pin on a net that is kept
from repair. Their hold follows the skew between the two columns' leaf
trees alone. In run 12 the south strip of column 2 arrived 56 ps after that
of column 1 at FF on this path, and neither the hold repair nor the hold
trim could change the net. The slack of these crossings in run 9 was not
recorded, since that build is gone, so the step from +10.7 to +6.7 ps is
explained by the kept nets, not traced path by path.

In this run the ECO gave the crossing into ``response_q[1]`` of pipe 4 one
hold cell, and sign-off reads these worst paths at FF, in both modes::

   +11.7 ps  g_spine[5].u_spine_pipe.request_q[91]   to  g_spine[6].u_spine_pipe.request_q[8] SI
   +13.1 ps  u_reset.u_sync.second_stage             to  g_spine[4].u_spine_pipe.partition_request_q[16] SI
   +15.2 ps  g_spine[0].u_spine_pipe.response_q[10]  to  g_spine[0].u_spine_pipe.response_q[48] SI
   +15.4 ps  u_config_broadcast.data_q[224]          to  u_config_broadcast.data_q[141]
   +15.4 ps  u_config_broadcast.data_q[18]           to  u_config_broadcast.data_q[26]

The worst is now the north strips' crossing from column 2 to column 3. The
request strip of column 3 took two slower delay cells, so its registers
capture later at FF than before, and the crossing keeps 1.7 ps over the
ECO's margin of 10 ps, which the kept-net step therefore leaves alone.

5. Not checked
==============

Attempts 2 and the request strips alone were not read register by register.
The balance of the strips is struck on global-route estimates, and the
routed strips differ from it by up to 10 ps, which this run did not
address. The delay-cell flavours were not tried on the response strips
with the output budgets read on extracted wires, which might bring the
response registers nearer the mean too.
