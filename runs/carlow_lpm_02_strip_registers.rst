.. ============================================================================
.. carlow_lpm_02_strip_registers.rst  Strip registers, kept crossings, M7 wires
.. ============================================================================

=====================================================
Top run 2: strip registers and unbroken crossings
=====================================================

The first request register of each pipe now stands in a region of the north
strip under the pipe's request pins, and its response register in a region
of the south strip over its response pins, each with the gates between it
and the pins. Every other cell of the netlist stands in the spine. The
regions are found by query on the registers' names in
``flow/carlow_lpm/session.tcl``, which every layout session of the top
sources, and which puts the registers back into their groups after the scan
swap.

Each net between a strip and the spine crosses a partition unbroken and is
kept from repair. A request register drives its crossing through a BUFx12f
beside it, the response register's reset gate in the spine takes AND2x6, and
each pipe's reset crosses between a BUFx12f in the spine and one in the
strip. Vertical wires are estimated with M7's values, horizontal ones with
the platform's average. The groups are dissolved once the scan chains are
stitched, so that detailed placement legalizes without them. Rows along the
die's edge in each strip and along both edges of the spine belong to no
region, for the repeaters that global placement and the stitch add.

Each step was measured by a run of ``make LEVEL=carlow_lpm place`` with the
steps before it, on commit 89b1c1e with the partition's placed views. The
last row is commit b318c26.

.. table:: Placed slack of each step at SS

   ===================================================  =======  ========  =====  ============
   Step                                                 WNS, ps  TNS, ps   Hold   Displacement
   ===================================================  =======  ========  =====  ============
   Commit 89b1c1e                                       -823.3   -71,693   +8.4   224 um
   Registers back in their groups after the scan swap   -868.8   -87,638   +7.9   301 um
   Strip registers in a region of each pipe             -982.0   -238,435  +10.7  289 um
   Vertical wires at M7's values                        -399.4   -53,850   +10.0  275 um
   Crossings unbroken and kept from repair              -330.7   -4,110    +11.1  326 um
   Groups dissolved after the scan stitch               +6.3     0         +11.1  71 um
   Free rows outside the regions                        +21.9    0         +9.8   59 um
   ===================================================  =======  ========  =====  ============

Displacement is the largest move of a cell in detailed placement. The steps
interact. The strip registers alone made the crossings longer for repair,
which set repeaters over the partitions, and the legalizer moved them out.
Kept crossings stopped that, but with the groups still present the legalizer
threw the port buffers and repeaters up to 326 um. In a trial the global
placement put a group-free repeater at (774.6, 206.6), beside the spine, and
the legalizer moved it to (801.1, 2.2) in the south strip, and without groups
the same cell stayed where it was.

Vertical wires take M7's values, because over a partition the top has no
other layer for them. A trial global route of the placed top
(``estimate_parasitics -global_routing``) was compared with the placement
estimates at the crossings. Arrivals are in ps at the capturing pin.

.. table:: Wire models against a trial global route

   ==================================  =======  ===========  ===========  ================  ================
   Estimate                            WNS, ps  ``rsp`` 230  ``rsp`` 200  Request crossing  Decoder crossing
   ==================================  =======  ===========  ===========  ================  ================
   Platform average                    -58.1    417.7        385.4        309.2             689.4
   Average across, M7 up and down      +19.9    343.0        322.8        201.5             562.1
   M6 across, M7 up and down           +25.7    329.5        311.6        201.3             557.5
   Trial global route                  -3.1     339.9        339.3        211.6             586.4
   ==================================  =======  ===========  ===========  ================  ================

The estimate with M7 up and down lies within 25 ps of the global route at
every crossing, where the average overstates them by 46 to 108 ps. The
global route ended without overflow, with 6.9% of M7 in use. Its worst path
is a test path (``scan_in[112]`` to partition 7's ``scan_in[0]``, -8.9 ps),
and every functional path meets.

The figures of commit b318c26 are given below.

.. table:: Placed top at commit b318c26

   ===============================================  ==================================
   Figure                                           Value
   ===============================================  ==================================
   WNS and TNS at SS, ideal clock                   +21.9 ps, 0
   Hold at FF, unrepaired reading                   +9.8 ps
   Standard cells, without taps                     13,498, 2,139 um2
   Cells and taps in the spine, of its area         1,142 um2 of 27,677 um2 (4.1%)
   Cells and taps in the north and south strips     13.8% and 8.6% of their area
   Utilization, with the partitions as macros       87.7%
   SRAM macros                                      128, 16 inside each of 8 partitions
   Worst response port path (``rsp``)               +93.9 ps
   Worst decoder path (pipe 0 request to credits)   +95.3 ps
   ===============================================  ==================================

The worst path is ``g_pipe[5].u_partition/scan_out[14]`` to ``scan_out[94]``
at +21.9 ps. The decoder path runs from pipe 0's first request register in
the north strip through its buffer and 200 um of M7 to the decoder::

   g_spine[0].u_spine_pipe.request_q[77]$_SDFF_PP0_/QN    56.6
   north_strip_0__02250_78/Y (BUFx12f_ASAP7_75t_L)        91.8
   _11678_/Y (INVx1_ASAP7_75t_SL)                        188.8
   u_config_decoder.credit_q[24]$_SDFFE_PP1P_/D          576.1
                                                          95.3   slack (MET)

The verdict into the second request register meets by 246 ps and the
broadcast register of column 0 by 142 ps. The floorplan check passed with
its new item::

   PASS  strip_registers  1536 of 1536 request and response registers found, 0 outside their strip and pin span

It failed on commit 89b1c1e, where 1,494 of the 1,536 registers stood
outside their strips. Early sign-off on the placed DEF ended SIGNOFF PARTIAL
with lock, placement, constrained, exceptions and sdc passed.

The partition's port budgets were measured at every pin of the eight copies,
with ideal clocks. The budget leaves the top its figure less the 30 ps clock
window of the plan, section 7.3.

.. table:: Top's share of the partition's budgets

   ==========================  ==========  ==============  ==================
   Budget                      Leaves top  Measured        Holds
   ==========================  ==========  ==============  ==================
   Input maximum, 160 ps       130 ps      216 to 361 ps   no, in every copy
   Input minimum, -10 ps       20 ps       37 to 48 ps     yes
   ``rsp`` maximum, 100 ps     70 ps       175 to 256 ps   no
   ``cfg_done`` maximum, 100   70 ps       up to 327 ps    no
   Output minimum, -40 ps      -10 ps      -22 to -86 ps   yes
   ==========================  ==========  ==============  ==================

The ``rsp`` budget moves with the response register, and the plan gives its
new derivation, 300 ps. The input and ``cfg_done`` misses are of the spine
registers, which did not move. Repair leaves them at SDFHx1 with an INVx1
behind, since the partition's views show 194 to 231 ps of setup at its pins
and the flat paths into them meet by 91 ps or more, so nothing asks for the budget.

Not checked: the clock tree, routing and extracted timing of the top, the
shift mode, the budgets against a routed partition, and the scan chains
through the strips, whose test paths now set the worst slack.
