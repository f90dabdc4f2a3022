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
   t       First request register in the north strip, captures the north pins                        top
   t+1     Second spine request register with the decoder's verdict, broadcast register of column 0  top
   t+2     Partition input register, queue entries of column 0                                       partition
   t+3+3s  Stage ``s`` SRAM captures the address (s = 0 to 9)                                        partition
   t+4+3s  Stage ``s`` node register                                                                 partition
   t+5+3s  Stage ``s+1`` pointer register                                                            partition
   t+6+3s  Best-match register after stage ``s``                                                     partition
   t+34    Result SRAM captures the address                                                          partition
   t+35    Result register                                                                           partition
   t+36    Partition output register                                                                 partition
   t+37    Response register in the south strip, drives the south pins                               top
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

Inside the partition the queue keeps the word of each entry in four copies,
one for each channel column, and each bank and result macro takes its write
word from the copy of its own column. The four entries hold 512 bits, and
a macro can take its word from any of them, since tokens of different
entries may write different banks in the same cycle. With one copy those 512 wires ran
across every macro band, where M6 is the only horizontal layer. With a copy
a column only the 128-bit broadcast word runs along the logic band.

The free entry at the queue's tail takes the broadcast on every edge, and
the clock gates of its table, address and word copies are enabled from the
queue's pointer registers alone. A write is therefore in its entry from the
edge at which ``cfg_valid`` is sampled, and ``cfg_valid`` reaches no clock
gate. It arrives 400 ps into the cycle, while a gate's clock runs about
130 ps ahead of the registers' mean, so that a gate enabled by it under the
far columns missed setup by 40 to 55 ps. A free entry is never read. The
cost is the clock of one entry's 526 registers in every cycle in which the
queue is not full.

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

The block is four columns of two partitions, with the spine between the two
rows and a port strip along the north and south edges. Column ``c`` (0 to 3,
west to east) holds the partition of pipe ``2c`` in the north row and of pipe
``2c+1`` in the south row. North-row copies are placed R0 and south-row copies
MX, so every partition turns its pin edge toward the spine. Requests enter on the north
edge above their column and responses leave on the south edge below it, in
pipe order.

.. table:: Block regions

   =======================  ==========================================================================================================
   Region                   Contents
   =======================  ==========================================================================================================
   North strip              Request and scan-in port buffers, first request register of each pipe, clock port at the middle
   North row                Partitions of pipes 0, 2, 4 and 6, R0
   Spine                    Second request registers, decoder, broadcast, credit return, reset synchronizer and pipeline, clock H-tree
   South row                Partitions of pipes 1, 3, 5 and 7, MX
   South strip              Response and scan-out port buffers, response register of each pipe
   Channels                 Top routing and repeaters between columns
   =======================  ==========================================================================================================

The first request register of each pipe stands in the north strip under the
pipe's request pins, and its response register in the south strip over the
pipe's response pins. No repeater can stand over a partition, so a wire
between a pin and the spine crosses about 200 um of partition unbroken, and
the locked port delays of 290 ps and 360 ps leave too little of the period
for it. With the registers beside their pins, the port paths stay inside the
strips, and each crossing lies between two registers and has the whole
cycle. A request crosses the north partition of its column on M7 from its
first register to the spine. A response crosses the south partition of its
column on M7 from the spine to its response register. The top routes
signals up to M7 and keeps M8 and M9 for power. One third of the M6 tracks
over each partition is reserved for the far row's buses and the
configuration broadcast.

5.2 Partition
-------------

The partition's macros stand in two bands of eight, one along the outer edge
and one along the pin edge, with a logic band between them. Each band is four
pairs whose pin edges face a shared channel, two pairs on each side of a
central column that runs from the pin edge to the logic band.

.. table:: Partition regions

   =================================================================  ======================================================================================
   Region                                                             Contents
   =================================================================  ======================================================================================
   Outer band                                                         Node banks 0 to 7
   Logic band                                                         Stage pipeline, configuration queue
   Pin-side band                                                      Node banks 8 to 11 and the four result macros, result macros nearest the response pins
   Central column                                                     Input and output registers under their pins
   Channels                                                           Bank address muxes, half selects, write-data buffers
   =================================================================  ======================================================================================

All pins are on the spine-facing edge. The request and response buses are in
the middle over the central column. The configuration pins take the mouths of
the two channels beside it, since the broadcast reaches the queue's copies
under all four channel columns, and the scan pins that of the eastern
channel, under the top's scan ports of the column. The partition routes on M1 to M6 and leaves one third of its M6
tracks free for the top, which its abstract shows.

5.3 Outline
-----------

The outlines of both levels follow from the macros, the least widths of the
channels, the column and the bands, and the site, row and track steps. The
floorplan scripts compute them from the sizes of the macro and of the
partition as their views give them. The specification's limits hold the
outline as a goal on the die area, at most 44,000 um2 for ``lpm_partition``
and at most 406,000 um2 for ``carlow_lpm``.

The partition is sized for 62% utilization at first placement, counting
standard cells, taps and macros over the core. A macro pair is two macros of
16.72 um and a channel of 16.2 um. Four pairs and a central column of at least
22 um give the width, rounded up to whole sites of 0.054 um. Two macro bands of
84.0 um and a logic band of at least 30 um give the core's height, rounded up
to whole rows of 0.27 um. Two rows below the core keep the pins on the south
edge clear of the power straps, which end at the core, and one row above it
holds the straps' via enclosures. The figures are given below.

.. table:: Partition outline

   ===================  ==============================  ==========
   Figure               Terms                           Value
   ===================  ==============================  ==========
   Width                4 x (2 x 16.72 + 16.2) + 22.03  220.59 um
   Central column       220.59 - 4 x 49.64              22.03 um
   Core height          734 rows of 0.27 um             198.18 um
   Logic band           core less two bands, on tracks  30.14 um
   Die height           198.18 + 3 x 0.27               198.99 um
   Core area            220.59 x 198.18                 43,717 um2
   Macro area           16 x 16.72 x 84.0               22,472 um2
   Die area             220.59 x 198.99                 43,895 um2
   ===================  ==============================  ==========

The macros take 51.4% of the core. At 62% the standard cells and taps have
4,632 um2, and the first placement of the signed-off partition reads 63.0%
(27,538 of 43,717 um2). The goal leaves 105 um2, which is room for one more
row but not two.

The block's width is four columns. The column pitch is the partition's width
and a channel of at least 10 um, rounded up to whole steps of 1.728 um, the
common step of the sites and of the M5 and M7 tracks, so that every copy's
pins land on the top's tracks. The height is two partitions, a spine of 112
rows and a port strip of 24 rows at each edge. The figures are given below.

.. table:: Block outline

   ===================  ==============================  ===========
   Figure               Terms                           Value
   ===================  ==============================  ===========
   Column pitch         134 x 1.728                     231.552 um
   Channel              231.552 - 220.59                10.962 um
   Width                3 x 231.552 + 220.59            915.246 um
   Spine                112 rows of 0.27 um             30.24 um
   Port strip           24 rows of 0.27 um              6.48 um
   Height               2 x (6.48 + 198.99) + 30.24     441.18 um
   Die area             915.246 x 441.18                403,788 um2
   ===================  ==============================  ===========

The outline is 2.07 times as wide as it is high, and the channels stay
within the 12 um limit. The goal leaves 2,212 um2, less than one more step of
the column pitch would take (3 x 1.728 x 441.18 = 2,287 um2). Sign-off reads
both die areas as given here (records "Partition run 15: whole sign-off from
a clean build" and "Top run 12: whole sign-off on partition run 14").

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

Each tap drives a feed for each partition clock pin, a feed for the spine's
leaf tree of its column and a driver for each strip, whose wire crosses the
partition on M7 to a feed at the middle of the strip. The leaf trees are built
below the feeds, and delay cells between each tap and its feeds bring every
group of registers to the latest. The request registers in the north strip
are clocked 15 ps ahead of the rest. Their budget is timed from the early
arrival at the register nearest the mean to their own late arrival, and the
lead takes back part of the derates on both, which hold cells would otherwise
make up on every request bit. They meet no partition, so they are held to the
port skew of 36 ps that sign-off allows rather than to the window of section
7.3, and the block aims at 30 ps to leave room for later changes.

The strips' branches cross a partition on M7, and that wire's delay scales
less over the corners than the cells of the partitions' trees. A strip that
SLVT delay cells bring to its place at FF therefore stays early at SS, by up
to 14 ps in column 1, and the request registers there led the mean by 35 ps.
The request strips' delay cells are therefore taken to LVT or RVT one at a
time while that brings the worse corner nearer, since a slower flavour adds
more delay at SS than at FF. The response strips keep SLVT cells, because
their outputs have no setup to spare at SS.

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

The request input delay is 290 ps and the response output delay 360 ps,
both against the mean clock arrival at the registers. Each port meets a
register in its own strip (section 5.1), so neither port path crosses a
partition. The registers at the ports and at the partition's pins, and
where they stand, are given below. Every other register of the top stands in
the spine.

.. table:: Registers at the ports and the partition pins

   ================================  ======================================  ==============================================================
   Register                          Place                                   Drives or captures
   ================================  ======================================  ==============================================================
   First request register            North strip, under its pipe's pins      Captures ``req`` of the block at edge t
   Second request register           Spine, beside its partition's pins      Drives ``req`` of the partition
   Broadcast register of a column    Spine, between its column's partitions  Drives ``cfg_*`` of both partitions
   Spine reset register of a column  Spine, between its column's partitions  Drives ``rst_n`` of both partitions
   Return register of a partition    Spine, beside its partition's pins      Captures ``cfg_done``
   Response register                 South strip, over its pipe's pins       Captures ``rsp`` of the partition, drives ``rsp`` of the block
   ================================  ======================================  ==============================================================

The partition's port budgets are derived from these registers and must hold
in all eight placements. The copies face the spine with their pin edge, the
north ones R0 and the south ones MX, so every pin keeps its x in every
placement, and the spine is 30.24 um high in every column. A register in the
spine is taken to stand within 60 um of the pin that it serves, the height
of the spine plus 30 um along it for the spread of a 96-bit register bank.

The budgets assume that every register of the top in column c that meets a
partition is clocked within 30 ps of the mean clock arrival at the registers
of partitions 2c and 2c+1, early or late, at SS and at FF. This window is a target of the top's
clock tree. The spine's cell figures that enter the budgets are given below,
at SS (0.63 V, 100 C) and FF, with the platform's layer resistance and
capacitance. They are estimates until the top is extracted.

.. table:: Spine register figures

   ===========================================  =========  ==========
   Figure                                       Value, ps  Cell
   ===========================================  =========  ==========
   Clock to partition pin, SS, 60 um            96.5       SDFHx2
   Clock to partition pin, SS, 60 um            114.6      SDFHx1
   Clock to partition pin, FF, 5 um             24.6       SDFHx4
   Setup, SS, largest                           31.3       SDFHx4
   Hold, FF, largest                            4.1        SDFHx2
   RC delay of 60 um of M6 beyond the pin       4.2        any
   ===========================================  =========  ==========

An input budget is the latest or earliest time after the partition's mean
clock arrival at which the data can change at the pin. An output budget is
the time that the top takes after the pin, so the partition must deliver by
the period less the maximum and hold until the negative of the minimum. Late
figures carry the 5% late derate and early ones the 5% early derate.

The spine's share of a maximum budget was first derived from the cells
above. The placed top then left its spine registers at SDFHx1 with an INVx1
behind, because the partition's timing views ask for no more, and measured
216 to 361 ps from the clock to the partition's input pins and up to 327 ps
from ``cfg_done`` to its return register (the record "Top run 2: strip
registers and unbroken crossings"). The maximum budgets therefore take the
measured figures of the eight placements, with the 30 ps clock window added,
and leave the partition the rest of the period.

A response crosses the south partition, and from the north row the spine
too, before its register captures it. The partition's response pins lie in
its central column, while the pipe's response pins spread over about 100 um
of the south edge, so the wire first runs up to 120 um along the spine to a
gate of the strongest drive, which then drives the crossing of up to 230 um
of M7 to the strip register, whose setup closes the sum. Its terms below are
the worst of the placed top at SS, late derate included, with vertical wires
estimated as M7.

.. table:: Budget derivation

   =====================  =================================================================  =======  ==========
   Budget                 Terms                                                              Sum, ps  Needed, ps
   =====================  =================================================================  =======  ==========
   Input, maximum         30 clock + 361 clock to pin, measured                              391      400
   Input, minimum         -30 clock + 0.95 x 24.6 clock to pin                               -6.6     -10
   ``cfg_done``, maximum  30 clock + 327 pin to capture, measured                            357      360
   ``rsp``, maximum       30 clock + 101 along the spine + 64 gate + 42 crossing + 47 setup  284      300
   Output, minimum        -(30 clock + 4.1 hold) + 0 wire                                    -34.1    -40
   =====================  =================================================================  =======  ==========

The ``rsp`` sum agrees with the 175 to 256 ps measured in the placed top.
The minimum budgets are rounded down, which asks the partition for a little
more hold margin. The scan ports have no register of the top. Their budget
is the block port's, half the period in ``func`` and 40% in ``shift``, plus
the repeated wire of up to 236 um between the block's edge and the
partition's pin edge, about 130 ps with the port buffer. Sign-off reads
about 180 ps for that crossing on the placed buffers, where 110 ps remain,
so the functional mode keeps only the hold of the scan paths. Their setup
is timed in the ``shift`` mode, and the equivalence check with
``scan_en`` at 0 shows that no scan value reaches a register in ``func``.

The partition's constraints give the budgets below. Inputs see the drive of
a BUFx2, as at the block's own ports. The spine outputs see a load of 25 fF,
which covers the 14 to 22 fF of their wires in the eight placements, and the
other outputs 5 fF.

.. table:: Partition port budgets

   ==========================================  ======  =========  =========  ==========  ==========
   Ports                                       Mode    Input max  Input min  Output max  Output min
   ==========================================  ======  =========  =========  ==========  ==========
   ``req``, ``cfg_*``, ``rst_n``               func    400        -10
   ``rsp``                                     func                          300         -40
   ``cfg_done``                                func                          360         -40
   ``scan_in``, ``scan_en``, ``test_mode``     func    500        0
   ``scan_out``                                func                          500         0
   Every port but ``clk``                      shift   2200       0          2200        0
   ==========================================  ======  =========  =========  ==========  ==========

These leave the partition 300 ps from a spine input to its first register,
400 ps from its last register to ``rsp`` and 340 ps to ``cfg_done``, after
the 20 ps setup uncertainty.

The partition's timing views are held to these budgets on the routed top
(``make LEVEL=carlow_lpm check_model_budgets``). At SS and at FF, each in a
session of its own corner, the view's setup and hold arcs at every spine
input and its clock-to-output arcs at every spine output are read with the
transitions and loads of each of the eight placements, and counted from the
partition's mean clock arrival at that corner, taken with the transition
that the copy's clock pin sees in the top. Each must leave its budget
whole. The partition's constraints drive the inputs with a BUFx2, about
18 ps of transition at the pin, while the spine's gates and wires give up to
154 ps at SS, and the setup arcs of the deepest inputs grow with the
transition. The top's ECO therefore sizes up the driver of each partition
input whose setup arc leaves less than 5 ps of the input budget at SS (the
record "Top run 15: the partition's timing views and its budgets"), one
size a round for a driver that feeds both partitions of a column. The ECO
counts from the mean arrival with an ideal clock edge, which lies 2.9 ps
earlier at SS than the check's.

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
location, at both levels. Each partition has 22 chains and the top 12, 188 in
all, each with its own ``scan_in`` port on the north edge and ``scan_out`` port
on the south edge. Inside a chain's region the flops of one clock gate are
stitched in a row, because a shift from a flop behind one gate to a flop
behind another needed a hold cell in about half such links. The ASAP7 scan
flop has only an inverted output and no scan flop has an asynchronous
reset, so every reset is synchronous. ``rst_n`` passes
``lpm_sync`` and is distributed as a registered reset of equal depth to every
register, so the whole block leaves reset on one edge. The queue's word
copies alone have no reset, because its gate would stand on every broadcast
bit's way to them and a free entry is never read (section 3.3).

10. Size
========

The requirements estimated 34,000 cells per partition and 24,000 in the top,
about 296,000 with ``PIPES`` = 8, and 128 SRAM macros. Cells are counted at
synthesis, ``PIPES`` is set within 5 to 8 to come nearest the estimate, and
the documents take the measured figures. The frozen RTL of commit 697d413
gives the figures below with ``PIPES`` = 8, the top of its range, as the
sign-off of each level counts them, beside the estimate. Nothing was added
or cut to approach it.

.. table:: Cells at synthesis

   ====================  ========  ========  =========
   Level                 Estimate  Measured  Registers
   ====================  ========  ========  =========
   ``lpm_partition``     34,000    27,277    6,021
   ``carlow_lpm`` logic  24,000    8,434     3,009
   Block, ``PIPES`` = 8  296,000   226,650   51,177
   ====================  ========  ========  =========

Of the 69,350 cells by which the block falls short of the estimate, 15,566
lie in the top, which holds little but registers, 2,304 of its 3,009 being
the pipes' strip and spine registers, and comes to a third of its estimate.
The other 53,784 are spread over the eight partitions, each a fifth under
its estimate, and the flat synthesis reports only the partition's registers
by module, so that share is not located further.

After scan insertion, the clock tree, hold repair and the ECO, the
signed-off partition holds 35,419 standard cells and the top 17,225, taps
not counted (records "Partition run 15: whole sign-off from a clean build"
and "Top run 12: whole sign-off on partition run 14").

11. Verification
================

11.1 Benches
------------

Two self-checking benches run on the RTL in the sign-off. The top's bench
drives the block's pins and checks every response against the reference
model. The partition's bench drives the partition's own pins, which the top
reaches only through its spine registers. The benches and their runs are
listed below.

.. table:: Benches

   ====================  ===========  ===========================================  ==========================================================================
   Bench                 Design       Runs                                         What the runs cover
   ====================  ===========  ===========================================  ==========================================================================
   ``carlow_lpm_tb``     Block        ``basic``                                    Main table under light and full traffic, model reads, internal case
   \                     \            ``review``, seeds 1 and 2                    Directed sequences of the review findings, model cases
   \                     \            ``mapchange``, seeds 1 and 2                 Banks moving between stages under traffic
   \                     \            ``reset``, seeds 1 and 2                     Resets in traffic, shortest and longer
   \                     \            ``fullload``                                 Every pipe at full load, then single pipes with writes
   \                     \            ``workload``                                 Line rate on every pipe with streaming rewrites
   \                     \            ``banks``                                    Every stage on every bank, parity errors and restored words
   ``lpm_partition_tb``  Partition    seeds 1 and 2                                Table writes and reads with inputs at the latest budget arrival
   ====================  ===========  ===========================================  ==========================================================================

The ``basic`` run ends with the model's internal case, whose routes end in
every stage, stages 0 and 1 included, and whose best-match indices out of
stages 0 and 1 take both values in every bit. Each of its keys is sent on
all eight pipes in the same cycle. Every run of the top's bench ends with 72
idle cycles.

The top's bench sends a ``CFG_WRITE`` only where its status is the same for
any credit return from 1 to 12 cycles after the edge that ends the entry's
write, and it sends no map write in the 36 cycles after a ``CFG_READ`` that a
reset cut short. The retirement and credit timing of the interface
specification, section 7.3, and its rule that a reset clears the quiet
period, section 8, are therefore checked by no bench.

The partition's bench changes every input at the latest arrival of the
partition's input budget (section 7.3), which at the functional period falls
after the falling edge of ``clk``. It writes every node bank, every result
macro and the root pointer in four rounds of 17 writes, so each target is
written once from each of the four queue entries, and reads both halves of
each word back with ``CFG_READ``. It runs the four rounds under the reset
map, in which stage 0 serves every bank, and four more under a random map
that gives each stage one bank. The inputs carry random values in the
cycles without a write. It also checks the response latency of the
partition pins and the all-zero response of an idle slot, and ends with 110
idle cycles.

In the sign-off's bench check the ten runs of the top's bench simulated for
9.9 s together and the two of the partition's bench for 0.03 s, against the
40 s that the sign-off allows for all runs. The internal case and the idle
tails added about 2,300 edges to the top's runs.

11.2 Enable checks
------------------

The clock gates and macro enables of the interface specification, section
10, change no pin. They are checked in two further tops,
``carlow_lpm_quiet_tb`` and ``lpm_partition_quiet_tb``, which run the
benches above unchanged and bind ``lpm_quiet_check`` into every clock gate
cell and every SRAM macro model. The binding finds the cells by type, so it
works on the RTL and on the sign-off's flattened mutant copy alike. The
checks are listed below.

.. table:: Enable checks

   =================================  ==================================================================  =====================
   Check                              Fails when                                                          Tops
   =================================  ==================================================================  =====================
   Quiet gates                        A clock gate other than the queue's is open in a quiet cycle        Both
   Quiet macros                       A node bank or result macro is enabled in a quiet cycle             Both
   Result reads                       A result macro is enabled for a slot that neither reads it          ``carlow_lpm_quiet_tb``
                                      (a lookup whose walk ends OK there, or an executed ``CFG_READ``)
                                      nor writes it with a token
   =================================  ==================================================================  =====================

The top takes the allowed result reads from the bench's own record of each
slot, its walk and its tokens, 34 edges after the spine captured the slot.
Edges from the start of a reset until one edge after the block has left it
are not checked, since slots and writes in flight there may be done or
dropped.

The sign-off's design check refuses a bench that reaches inside the design,
and reported a bound check in ``carlow_lpm_tb`` as "2 places where the bench
reaches inside the design". These two tops are therefore not sign-off
benches, the sign-off's mutant figures do not count them, and no make target
or CI step runs them yet. Their weaknesses are these. A gate is checked only
in quiet cycles, which every run reaches in its idle tail, so a gate held
open only under traffic is not seen. A gate held closed is seen only through
wrong data. Node bank enables are checked only in quiet cycles.

11.3 Mutants
------------

The sign-off draws mutants of the partition's RTL and runs both benches on
each of them, and draws mutants of the whole block, eight partition copies
included, and runs the top's bench on them. Its runs with the default draw
gave the figures below.

.. table:: Mutant figures

   =========================  ========================  ========================
   Figure                     ``lpm_partition``         ``carlow_lpm``
   =========================  ========================  ========================
   Mutants over all modules   30 of 30                  27 of 30
   Mutants in control logic   18 of 20                  17 of 20
   Lines and branches         100%                      100%
   =========================  ========================  ========================

The sign-off replaced one partition mutant that it proved equivalent and one
that it set aside by rule, and one top mutant proved equivalent in each
group. The survivors are the same as in the whole sign-offs before these
tests, since the sign-off's benches still see only the pins. At a release
only the top's bench counts at the partition level, so mutant 5 then
survives again.

Each survivor and what now answers it are given below. A mutant run is
repeated from its command in the sign-off's mutant folder, and an enable
check is run on that run's mutant copy with its own top.

.. table:: Surviving mutants

   ==============  ===========================================================  ==========================================================================
   Mutant          Change                                                       Outcome
   ==============  ===========================================================  ==========================================================================
   Partition 5     Clock pin of the word copy of queue entry 3 in column 1       Caught by ``lpm_partition_tb`` (late input arrival). Survives the top's
                   inverted                                                      bench, which counts alone at a release and changes no pin with it
   Partition 94    Token term of the clock gate enable of stage 7 stuck at 1     Survives the benches, caught by the quiet gate check in
                                                                                 ``lpm_partition_quiet_tb``
   Partition 103   Valid term of the clock gate enable of stage 9 stuck at 1     Survives the benches, caught by the quiet gate check in
                                                                                 ``lpm_partition_quiet_tb``
   Top 3           Test enable of the stage 4 clock gate of pipe 2 stuck at 1    Survives the bench, caught by the quiet gate check in
                                                                                 ``carlow_lpm_quiet_tb``
   Top 25          Flag term of ``word_pending`` in stage 2 of pipe 1 inverted   Survives, no pin of the block shows it. The same change in stage 2 fails
                                                                                 ``lpm_partition_tb`` at the partition's pins
   Top 27          Bit 10 of the best-match pointer of stage 1 of pipe 3         Survives the internal case, and changes no pin
                   inverted
   Top 94          Enable of result macro 3 of pipe 2 stuck at 1                 Survives the bench, caught by the result read check in
                                                                                 ``carlow_lpm_quiet_tb``
   Top 103         Configuration read decode of pipe 3 stuck at 0                Survives, no pin of the block shows it. The same change fails
                                                                                 ``lpm_partition_tb`` at the partition's pins
   Top 109         Reset term of the stage 6 gate enable of pipe 7 inverted      Survives the bench, caught by the quiet gate check in
                                                                                 ``carlow_lpm_quiet_tb``
   ==============  ===========================================================  ==========================================================================

Partition mutant 5 clocks the word copy of queue entry 3 in column 1 on
the falling edge of ``clk``. The copy then takes ``cfg_data`` half a cycle
before the entry's own edge and holds it from there. Nothing reads an entry
on the edge that loads it, because the earliest reader is a register token
one edge later. When ``cfg_data`` changes before the falling edge, as it
does from the top's column registers, the copy takes the same word as
without the mutant and no pin of the partition changes. The partition's
bench changes its inputs 400 ps after the rising edge, the latest arrival of
the input budget, so the copy keeps the previous cycle's random value. The
read-back of bank 3, which sits in column 1 and is written from entry 3,
then differs. At a release only the top's bench counts for the partition's
mutants, so mutant 5 survives there as one of the four misses that the bar
allows.

Mutants 25 and 103 of the top change the execution of a ``CFG_READ`` in
partitions 1 and 3. The decoder answers a configuration beat on any pipe but
0 with ``REJECTED``, and the partition executes only a ``CFG_READ`` with
verdict 0, so no request on the block's pins reaches that logic outside
partition 0. The partition's bench drives the verdict at the partition's
pins. Under the map that gives every stage a bank, a read of stage 2's bank
with the flag term inverted is not made and returns no data, and with the
decode stuck at 0 no read is made at all. Both seeds of the partition's
bench fail on each change, made by hand in a copy of the RTL.

Mutant 27 inverts the bit at the input of stage 1's best-match select that
is taken when stage 0 found no internal match. Stage 0 starts every lookup
with no best match, so that input then holds index 0 with its found bit
clear. No later stage and not the result stage reads an index whose found
bit is clear, so the change reaches no pin under any table, the internal
case included. This was worked out from the RTL, and the internal case
shows it in simulation. It stays a survivor.

12. Changes after release
=========================

12.1 Method
-----------

A change after release leaves release 1.0's RTL, model, benches and scripts
as they are, so that make rebuilds release 1.0's databases from the same
files. Its RTL, model and bench changes are patches in ``eco/``, which make
applies to a copy of the sources in the build folder. The change is a make
variant of the level, built from the level's own scripts in a folder of its
own, whose settings stand in ``flow/LEVEL/VARIANT.mk``.

Neither level holds spare cells, so a change can't be made in the metal
layers alone. The functional change stage instead patches the changed
registers' fan-in cones into the released routed database, as listed below.

.. table:: Steps of the functional change stage

   ====  ==========================================================================================
   Step  Action
   ====  ==========================================================================================
   1     Synthesize the patched RTL with the level's synthesis script
   2     Take each changed register's fan-in cone from that netlist, back to registers and ports
   3     Remove the released database's fill, and lock every placed cell
   4     Add the cone's gates under new names, joined to the nets of the registers and ports
   5     Connect each changed register's D pin to its new cone
   6     Remove the gates of the old cone that then drive nothing
   7     Legalize the new cells with every start cell locked
   8     Remove the wires of each net whose pins changed, and route those nets again
   9     Extract the wires, and repair only endpoints with negative slack, without margin
   10    Hand the database to the final stage, which fills the rows and writes the views
   ====  ==========================================================================================

Registers are matched by their RTL names, since synthesis appends a type to
each name that may differ between two netlists. The top keeps its partition
crossings from repair, and a cone that reads the spine's request registers
joins those nets. They are released for the connection and kept again.

12.2 Release 1.1
----------------

Release 1.1 changes the decoder's data flag, so that a ``CFG_WRITE``
answered ``BUSY`` keeps the loaded low half (the interface specification,
section 7.2). It is the top's variant ``release_1_1``, with the changed
register ``u_config_decoder.data_flag_q``. The partition is not changed,
and the variant reads release 1.0's partition views and GDS.

The top's bench of release 1.1, a patch of its own, adds the run ``retry``
with seeds 1 and 2, whose five checks send ``CFG_WRITE`` beats alone after
``BUSY``, and a second window of the ``workload`` run in which every refused
write is repeated by one beat. The model's patch adds a decoder outcome
model and its self-test.

The new cone reads the credit counts, the read quiet counter and the
request's table and address bits, which decide ``BUSY``. Its netlist holds
28 gates, against 11 in release 1.0's cone, most of which also serve the
decoder's verdict and credits and stay. The change has a sign-off
configuration of its own, with the top's limits, a frozen table whose start
is release 1.0's final layout, equivalence against the netlist of the
patched RTL, and goals on the cells and nets that it may touch.
