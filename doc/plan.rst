.. ============================================================================
.. plan.rst  Implementation plan with floorplan and clocking
.. ============================================================================

==========================================
CARLOW-LPM implementation specification
==========================================

1. Design
=========

CARLOW-LPM is the pipelined tree-bitmap longest-prefix-match engine of a
6.4 Tb/s leaf switch. It serves eight 800 Gb/s ingress pipes in ASAP7 at
1,389 MHz (720 ps). The block is eight copies of one hardened lookup
partition, ``lpm_partition``, around the top level ``carlow_lpm``. The top
holds the port registers of the spine, the configuration decoder and
broadcast, and the clock and reset distribution. The behaviour seen at the
pins is specified in the CARLOW-LPM interface specification, which this
document does not repeat.

The clock is 7/6 of the 1,190 Mpps minimum-frame rate of 800 GbE, so each
pipe can take one request in every cycle and needs at most six lookups in
seven cycles. The seventh slot of pipe 0 carries the configuration beats.

.. table:: Main figures

   ==========================  ==============================  ==============
   Item                        Value                           Source
   ==========================  ==============================  ==============
   Clock period                720 ps                          requirements 7
   Pipes (``PIPES``)           8, accepted 5 to 8              requirements 5
   Latency, pins to pins       37 cycles, fixed                section 3
   Node memory per partition   12 banks of 256 x 128           requirements 2
   Result array per partition  4 macros of 256 x 128           requirements 2
   SRAM macros in the block    128                             section 4
   Planned cells               34,000 a partition, 24,000 top  requirements 5
   ==========================  ==============================  ==============

2. Units
========

The RTL is split into the units below. Each is one module in its own file.

.. table:: RTL units

   ====================  ====================================================================================
   Unit                  Function
   ====================  ====================================================================================
   ``carlow_lpm``        Top level, spine registers, partitions
   ``lpm_partition``     Input register, map and root registers, stages, banks, result stage, output register
   ``lpm_sram_256x128``  Wrapper of the kit macro ``fakeram_256x128``
   ``lpm_clock_gate``    Wrapper of the kit's integrated clock gate
   ``lpm_sync``          Two-flop synchronizer of ``rst_n``
   ====================  ====================================================================================

3. Pipeline
===========

3.1 Edge table
--------------

The edges from the request on the block's pins to the response on the block's
pins are listed below, with ``t`` the edge at which the spine captures the
request. The latency is 37 cycles, one more than the first plan, because a
second spine request register lets partition 0's queue entry be loaded on the
same edge as the ``CFG_WRITE`` slot that carries its token (design review
case C3). The remaining five cycles of the 42-cycle limit may only be spent on
top-level bus pipelining that a timing report shows to be needed.

.. table:: Pipeline edges

   ======  ========================================================================================  =========
   Edge    Register                                                                                  Level
   ======  ========================================================================================  =========
   t       Spine request register, captures the north pins                                           top
   t+1     Second spine request register with the decoder's verdict, broadcast register of column 0  top
   t+2     Partition input register, queue entries of column 0                                       partition
   t+3+3s  Stage ``s`` SRAM captures the address (s = 0 to 9)                                        partition
   t+4+3s  Stage ``s`` node register                                                                 partition
   t+5+3s  Stage ``s+1`` pointer register                                                            partition
   t+6+3s  Best-match register after stage ``s``                                                     partition
   t+34    Result SRAM captures the address                                                          partition
   t+35    Result register                                                                           partition
   t+36    Partition output register                                                                 partition
   t+37    Spine response register, drives the south pins                                            top
   ======  ========================================================================================  =========

3.2 Stage
---------

Each stage takes three cycles. In the address cycle the stage compares the
bank field of its pointer with the stage-to-bank map and raises a request to
that bank. Each bank's address and enable are an AND-OR of the ten stages'
requests, so the ownership check and the access use one sample of the map and
no two stages can address one bank. In the read cycle the bank's output is
reduced to the addressed half at the bank, by a registered half bit, and the
stage's registered one-hot bank select steers a 12:1 AND-OR mux into the node
register. A bank that was not read never reaches the mux output. In the
child-address cycle the masked popcount of the external bitmap and the add of
the child base form one compressor tree with carry-selected upper bits. The
mask is built one cycle early from the key. The internal-bitmap match and its
result-base add finish in the next cycle, since no address depends on them.

3.3 Configuration path
----------------------

The decoder sits beside pipe 0 in the spine. It checks each beat in the cycle
after the spine captures it and writes its verdict into the second request
register. The broadcast runs east along the spine with one register per
column, and each ``cfg_done`` pulse returns to its credit count through one
register per column. Credits are counted per partition, so the return delay
only lengthens the time a credit is away.

4. Memories
===========

Each partition holds sixteen ``fakeram_256x128`` macros (16.72 x 84.0 um,
pins on the left edge in M4), twelve node banks and four result macros. The
kit's view is typical only, so sign-off derates it by 10%, and its 218 ps
clock-to-output counts as 240 ps. Its setup and hold are 50 ps at every
corner. Writes replace the whole word. The kit's behavioural model merges each
write into the old word and starts unknown, so simulation uses the project's
own model of the macro (design review finding R1).

5. Floorplan
============

5.1 Block
---------

The block outline is about 920 x 450 um. Column ``c`` (0 to 3, west to east)
holds the partition of pipe ``2c`` in the north row and of pipe ``2c+1`` in
the south row. North-row copies are placed R0 and south-row copies MX, so every
partition turns its pin edge toward the spine. Requests enter on the north
edge above their column and responses leave on the south edge below it, in
pipe order.

.. table:: Block regions

   =======================  ==================================================================================
   Region                   Contents
   =======================  ==================================================================================
   North strip, 6 um        Request and scan-in port buffers, clock port at the middle
   North row                Partitions of pipes 0, 2, 4 and 6, R0
   Spine, 20 to 40 um       Spine registers, decoder, broadcast, reset synchronizer and pipeline, clock H-tree
   South row                Partitions of pipes 1, 3, 5 and 7, MX
   South strip, 6 um        Response and scan-out port buffers
   Channels, 12 um at most  Top routing and repeaters between columns
   =======================  ==================================================================================

A request crosses the north partition of its column on M7 from its port buffer
to the spine, and a response crosses the south partition of its column on M7
to its port buffer. The top routes signals up to M7 and keeps M8 and M9 for
power. One third of the M6 tracks over each partition is reserved for the far
row's buses and the configuration broadcast.

5.2 Partition
-------------

The partition is about 220 x 200 um. Its macros stand in two bands of eight,
one along the outer edge and one along the pin edge. Each band is four pairs
whose pin edges face a shared channel of about 16 um, two pairs on each side of
a central column of about 22 um. A pair is 2 x 16.72 + 16 = 49.4 um wide, so
four pairs and the column take 4 x 49.4 + 22 = 220 um. Two bands of 84 um and
a logic band of about 30 um take 198 um.

.. table:: Partition regions

   =================================================================  ======================================================================================
   Region                                                             Contents
   =================================================================  ======================================================================================
   Outer band                                                         Node banks 0 to 7
   Logic band, 30 um                                                  Stage pipeline, configuration queue
   Pin-side band                                                      Node banks 8 to 11 and the four result macros, result macros nearest the response pins
   Central column, 22 um Input and output registers under their pins
   Channels, 16 um                                                    Bank address muxes, half selects, write-data buffers
   =================================================================  ======================================================================================

All pins are on the spine-facing edge. The request and response buses are in
the middle over the central column, and the configuration and scan pins are at
the sides. The partition routes on M1 to M6 and leaves one third of its M6
tracks free for the top, which its abstract shows.

The partition is sized for 62% utilization at first placement, counting
standard cells, taps and macros over the core. The macros take 16 x 16.72 x 84.0
= 22,472 um2 of the 44,000 um2 core, which leaves about 4,800 um2 for standard
cells at that figure.

6. Clocks
=========

The clock enters at the middle of the north edge. A trunk crosses to the middle
of the spine, and a three-level H-tree along the spine ends at one tap per
column. Each tap drives the two partition clock pins of its column, which sit
at the middle of their pin edges, and the spine's leaf trees of that column. The
spine leaves are delayed to match the partition's own pin-to-register latency
taken from its timing model, so that hold on the paths between partition and
top is met by balance rather than by buffers.

.. table:: Clock budget

   ========================================  =============
   Item                                      Limit
   ========================================  =============
   Insertion, port to any flop or SRAM pin   646 ps
   Planned insertion, port to partition pin  about 300 ps
   Planned insertion inside the partition    about 200 ps
   Skew within one partition instance        60 ps
   Skew over the block                       120 ps
   SRAM clock pins ahead of the flops        10 ps at most
   Setup uncertainty, hold uncertainty       20 ps, 8 ps
   Shift clock                               5.0 ns
   ========================================  =============

Clock gates, one for each stage register group and enabled by slot activity,
are in every partition. In the ``shift`` mode ``scan_en`` and ``test_mode``
hold them open.

7. Timing budgets
=================

7.1 Read cycle
--------------

The read cycle is the path that the requirements name as critical. Its budget
at SS (0.63 V, 100 C) with 5% OCV is given below.

.. table:: Read-cycle budget

   ====================================  ===
   Item                                  ps
   ====================================  ===
   SRAM clock to output, derated         240
   Half select at the bank               40
   Route to the far stage, about 230 um  110
   12:1 return mux                       120
   Setup, uncertainty and OCV            70
   Total, against 720                    580
   ====================================  ===

7.2 Child-address cycle
-----------------------

Built plainly, a scan flop's clock to output, a 16-bit masked popcount and a
13-bit add come to about 700 ps at SS, and the internal-bitmap branch to about
750 ps. The merged add and the deferred internal match of section 3.2 bring the
cycle to about 560 ps. SLVT is allowed on these cones within the 28% cap.

7.3 Ports
---------

The request input delay is 290 ps and the response output delay 360 ps, both
against the mean clock arrival at the spine registers. The partition's port
budgets are derived from the spine registers' launch and capture and must hold
in all eight placements. They are given in the partition's constraints and in
the table below.

.. table:: Partition port budgets

   =============================  ==========  ==========
   Ports                          Input, ps   Output, ps
   =============================  ==========  ==========
   ``req``, ``cfg_*``, ``rst_n``  -10 to 160  none
   ``rsp``, ``cfg_done``          none        -40 to 100
   =============================  ==========  ==========

8. Power
========

The top's grid is an M8 and M9 mesh fed at bumps on M9, with M7 straps down to
the partitions' M6 power pins and to the spine's rails. The partition's grid
is M1 rails, M5 straps that cross the SRAMs' M4 supply pins, and M6 straps that
are its power pins. Each SRAM is taken at 3 mW. The 3% static drop per rail is
shared as 1.0% inside the partition and 2.0% from the bumps to the partition
pins.

9. Test
=======

The design has full scan with chains of at most 300 flops, stitched by
location, at both levels. Each partition has 16 chains and the top 12, 140 in
all, each with its own ``scan_in`` port on the north edge and ``scan_out`` port
on the south edge. The ASAP7 scan flop has only an inverted output and no scan
flop has an asynchronous reset, so every reset is synchronous. ``rst_n`` passes
``lpm_sync`` and is distributed as a registered reset of equal depth to every
register, so the whole block leaves reset on one edge.

10. Size
========

The planned size is 34,000 cells per partition and 24,000 in the top, about
296,000 with ``PIPES`` = 8, and 128 SRAM macros. The first synthesis gave the
figures below. The block is smaller than planned, mostly because the top
holds only registers and the decoder, so ``PIPES`` = 8, the largest accepted
value, comes nearest the planned size. Nothing was added to reach it.

.. table:: Cells at the first synthesis

   ====================  =======  =========  ===================
   Level                 Cells    Registers  Scan chains
   ====================  =======  =========  ===================
   ``lpm_partition``     24,668   4,449      16, up to 279 flops
   ``carlow_lpm`` logic  8,572    3,009      12, up to 251 flops
   Block, ``PIPES`` = 8  205,916  38,601     140
   ====================  =======  =========  ===================

After scan insertion, placement and repair the partition holds about 30,700
standard cells and 6,900 tap cells at 61.7% utilization.
