.. ============================================================================
.. integration.rst  Integration notes for placing the block in the chip
.. ============================================================================

===============================
CARLOW-LPM integration notes
===============================

1. Design
=========

CARLOW-LPM is the longest-prefix-match engine of the 6.4 Tb/s leaf switch. It
is delivered as one hard block, ``carlow_lpm``, which holds eight copies of the
hardened partition ``lpm_partition`` and serves eight ingress pipes at
1,389 MHz (720 ps) in ASAP7. Each pipe sends one 96-bit request per cycle on
the north edge and receives its 96-bit response 37 cycles later on the south
edge. The behaviour at the pins is given in the CARLOW-LPM interface
specification, and the implementation in the CARLOW-LPM implementation
specification.

These notes give what the chip needs to place, clock, power, reset and test
the block, and the views that are handed over. They describe release 1.1,
commit 08f3248, whose two levels are signed off. Release 1.1 is release
1.0, commit c0ba538, with one change to the configuration decoder, made as
an ECO on the routed top (section 10). Both levels passed their whole
sign-off with the release bars in one ``make signoff`` from a clean checkout
of commit 08f3248 (record "Top run 19: release 1.1"). Every figure in these
notes comes from that run unless the text names another source, and
positions come from the top's final DEF of that build.

2. Outline and pins
===================

2.1 Outline
-----------

The block is a rectangle of 915.246 x 441.180 um (403,788 um2), delivered in
orientation R0 with its origin at the south-west corner. Its derivation is
given in section 5.3 of the implementation specification. The block's signal
wires lie on M2 to M7 and its power mesh on M8 and M9. The block's
regions, from south to north, are listed below. Each row holds four
partitions, one per column at a pitch of 231.552 um.

.. table:: Regions of the block

   ===========  =================  ==========================================================
   Region       y, um              Contents
   ===========  =================  ==========================================================
   South strip  0 to 6.48          Response registers and scan-out buffers of each pipe
   South row    6.48 to 205.47     Partitions of pipes 1, 3, 5 and 7, orientation MX
   Spine        205.47 to 235.71   Spine registers, configuration decoder, reset, clock tree
   North row    235.71 to 434.70   Partitions of pipes 0, 2, 4 and 6, orientation R0
   North strip  434.70 to 441.18   Request registers and scan-in buffers of each pipe
   ===========  =================  ==========================================================

2.2 Pin map
-----------

Every signal pin is a rectangle of 0.032 x 0.128 um on M7, on a track of the
0.064 um grid, and reaches the die's edge. Requests are on the north edge
above their pipe's column and responses on the south edge below it, in pipe
order from west to east. The clock, the reset and the test controls are at
the middle of the north edge. The pins of the ports other than the buses are
listed below. The x given is the middle of the pin.

.. table:: Single pins

   =============  =====  ========  =========================================
   Pin            Edge   x, um     Function
   =============  =====  ========  =========================================
   ``clk``        north  457.616   Functional and shift clock
   ``rst_n``      north  455.696   Asynchronous reset, active low
   ``scan_en``    north  454.928   Scan shift enable
   ``test_mode``  north  454.096   Holds every clock gate open
   =============  =====  ========  =========================================

The buses of each pipe are spread evenly over the spans below. A pipe's
request and response pins share their x, bit ``96p`` at the west end and bit
``96p+95`` at the east end. The scan chains of a column's two partitions sit
at the column's east end, ``scan_in`` on the north edge and ``scan_out`` on
the south edge at the same x, in chain order from west to east.

.. table:: Bus spans

   ====  ======  =====================  ========================  ==================  =====================
   Pipe  Column  ``req`` and ``rsp``    x, um                     Scan chains         x, um
   ====  ======  =====================  ========================  ==================  =====================
   0     0       ``[95:0]``             2.512 to 105.232          0 to 21             196.816 to 207.312
   1     0       ``[191:96]``           115.216 to 193.168        22 to 43            207.824 to 218.320
   2     1       ``[287:192]``          234.064 to 336.784        44 to 65            428.368 to 438.864
   3     1       ``[383:288]``          346.768 to 424.720        66 to 87            439.376 to 449.872
   4     2       ``[479:384]``          465.616 to 568.336        88 to 109           659.920 to 670.416
   5     2       ``[575:480]``          578.320 to 656.272        110 to 131          670.928 to 681.424
   6     3       ``[671:576]``          697.168 to 799.888        132 to 153          891.472 to 901.968
   7     3       ``[767:672]``          809.872 to 887.824        154 to 175          902.480 to 912.976
   ====  ======  =====================  ========================  ==================  =====================

The top's own chains 176 to 187 sit beside the clock. Their ``scan_in`` pins
lie on the north edge from x = 459.280 to 462.800 um, and their ``scan_out``
pins on the south edge from x = 455.888 to 459.408 um. The supply pins are
described in section 5.

3. Port timing
==============

The port budgets count from the mean clock arrival at the block's own
registers, not from the ``clk`` pin, so the chip's clock tree takes that
mean arrival as the block's clock latency. Sign-off reads the mean
arrival at the top's registers as 451.2 ps after the ``clk`` pin at SS,
363.0 ps at TT and 315.7 ps at FF. An input budget gives the latest and the
earliest time after that arrival at which the value at the pin may change.
An output budget gives the time that the chip takes after the pin, so the
block settles the output by the period less the maximum and holds it until
the negative of the minimum. The budgets of the two modes are listed below,
in ps.

.. table:: Port budgets

   ==========================================  ======  =========  =========  ==========  ==========
   Ports                                       Mode    Input max  Input min  Output max  Output min
   ==========================================  ======  =========  =========  ==========  ==========
   ``req``                                     func    290        0
   ``rsp``                                     func                          360         0
   ``scan_en``, ``test_mode``, ``scan_in``     func    360        0
   ``scan_out``                                func                          360         0
   Every port but ``clk`` and ``rst_n``        shift   2,000      0          2,000       0
   ==========================================  ======  =========  =========  ==========  ==========

A request must therefore reach its pin within 290 ps of the mean arrival of
the edge that launched it, and the response is settled 360 ps after the mean
arrival of its launching edge and holds its old value until that arrival.
In the ``func`` mode ``scan_en`` and ``test_mode`` are held at 0, and only
the hold of ``scan_in`` and ``scan_out`` is timed, because no scan value then
reaches a register and ``scan_out`` carries no function. Their setup is
timed in the ``shift`` mode. ``rst_n`` has no budget. It is asynchronous, and
its wire from the pin to the first synchronizer flop is bounded to 720 ps in
both modes.

In the constraints the mean arrival is taken as the arrival of the one
register that lies nearest it, which every input and output delay names as
its reference pin. That register differs from corner to corner, so the
hand-off constraints come in one file for each corner (section 8), and each
corner must be timed with its own file. The registers of both modes at the
top are listed below, with their arrival as sign-off reads it.

.. table:: Register of reference of the top

   ======  ==================================================================  ===========
   Corner  Clock pin                                                           Arrival, ps
   ======  ==================================================================  ===========
   SS      ``g_spine[7].u_spine_pipe.response_q[77]$_SDFF_PP0_/CLK``           451.5
   TT      ``g_spine[1].u_spine_pipe.partition_request_q[39]$_SDFF_PP0_/CLK``  363.0
   FF      ``u_config_broadcast.data_q[266]$_SDFF_PP0_/CLK``                   315.7
   ======  ==================================================================  ===========

At FF the mean arrival of release 1.1 lies 0.004 ps before that of release
1.0, as the rerouted nets changed the capacitance of some clock wires, that
of the wire to partition 0 by 0.6%, and the register nearest it is no longer release 1.0's
``g_spine[3].u_spine_pipe.partition_request_q[77]``, whose arrival lies
0.006 ps from the new one's.

The budgets were timed with every input driven by the kit's
``BUFx2_ASAP7_75t_L`` and a load of 5 fF on every output, with 5% on-chip
variation on cells and wires. The worst port slacks of the top's sign-off
are given below.

.. table:: Port slack at sign-off

   ================  ======  ===========  ============
   Check             Corner  Slack, ps    Pin
   ================  ======  ===========  ============
   ``req`` setup     SS      +34.2        ``req[674]``
   ``req`` hold      FF      +23.0        ``req[83]``
   ``rsp`` setup     SS      +52.6        ``rsp[438]``
   ``rsp`` hold      FF      +53.0        ``rsp[382]``
   ================  ======  ===========  ============

4. Clock
========

4.1 Assumptions at the port
---------------------------

The clock enters at ``clk`` in the middle of the north edge, where it drives
one ``BUFx16f_ASAP7_75t_SL`` input, 2.7 fF with its wire at SS as read from
the top's final netlist and extracted wires. The block's constraints assume
the clock at its port as listed below. They set no source latency and no
clock transition, so the latency from the chip's clock source to ``clk`` and
the edge at the pin are left to the chip.

.. table:: Clock at the port

   ======================  ==================================================================
   Item                    Assumption
   ======================  ==================================================================
   Period                  720 ps in ``func``, 5.0 ns in ``shift``
   Uncertainty             20 ps for setup, 8 ps for hold, in both modes
   Source latency          None, as the budgets count from the block's mean register arrival
   Transition              None, as the pin is driven by the model of a ``BUFx2_ASAP7_75t_L``
   On-chip variation       5% on cells and wires, 10% on the SRAM macro
   ======================  ==================================================================

The block owns its clock tree from the ``clk`` pin to every flop and SRAM
clock pin of both levels. A trunk runs from the pin to the middle of the
spine, where an H-tree feeds the partitions' clock pins and the leaf trees
of the spine and the strips. The leaf trees are delayed to match the
partitions' own latency. The clock gates in the partitions follow their
slot enables in ``func`` and are held open by ``test_mode`` and ``scan_en``.

4.2 Latency table
-----------------

The clock latency table of the top follows. It is generated from the build,
and the hand-off carries the same figures as a CSV file.

.. include:: clock_latency.rst

5. Power
========

5.1 Grid and bumps
------------------

The block takes its supply at bumps on its own M9 straps. ``VDD`` and ``VSS``
are each 23 straps of M9, 1.6 um wide, running the full height of the die,
and these straps are the block's supply pins. An M8 mesh of the same width
and pitch crosses them, with one more M8 pair along the middle of each port
strip and of the spine. M7 straps of 0.544 um at a 10.8 um pitch per net
carry the supply down to the partitions' M6 power pins and to the rails of
the strips and the spine. The straps and bumps are listed below.

.. table:: Supply straps and bumps

   =======  ==========================  ===================================  =====
   Net      M9 straps at x, um          Bumps at y, um, on every strap       Bumps
   =======  ==========================  ===================================  =====
   ``VDD``  10 to 890, every 40 um      10.27 to 410.27, every 40 um         253
   ``VSS``  30 to 910, every 40 um      30.27 to 430.27, every 40 um         253
   =======  ==========================  ===================================  =====

Each bump stands on a crossing of an M9 strap and an M8 mesh strap of its
net, over their vias. The top's power grid script writes the bump list, and
``make LEVEL=carlow_lpm bumps`` copies it into
``signoff/carlow_lpm.bumps.toml``. The list gives each bump as three points
6 um apart along its strap, which sign-off takes as the sources of the drop
analysis.

5.2 Current and drop
--------------------

On the line-rate workload of the block's bench (``workload``) the block
takes 1,048.2 mW at TT, 128.4 mW in each partition. At the 0.70 V of the
drop analysis that is 1.50 A in each rail, 5.9 mA per bump on average, and
0.183 A for each partition. These figures are estimates, because the SRAM
macro has a typical view only and its power is what that view and the
specification's 3 mW per macro give, and because the activity comes from a
simulation without cell delays, which leaves out glitch power.

The specification allows a static drop of 3% per rail from the bumps to the
cells, shared as 2.0% from the bumps to the partition pins and the top's
cells and 1.0% inside the partition. The drop that sign-off reads at each
level is given below. Each level is analysed with ideal supplies at its own
pins, and the drops add.

.. table:: Static drop

   ==================================  =====  ================  ================
   Level                               Share  ``VDD``           ``VSS``
   ==================================  =====  ================  ================
   ``carlow_lpm``, bumps to pins       2.0%   1.63%, 11.4 mV    1.76%, 12.3 mV
   ``lpm_partition``, pins to cells    1.0%   0.54%, 3.77 mV    0.52%, 3.63 mV
   Sum                                 3.0%   2.17%             2.28%
   ==================================  =====  ================  ================

The project's check of the split adds the worst rail of each level and reads
2.30% against 3%. The drop is an estimate for the same reasons as the
power. The chip's own drop from its supply to the bumps is outside this
budget.

6. Scan
=======

The block has full scan in 188 chains, each between its own ``scan_in`` and
``scan_out`` pin. The chains are listed below.

.. table:: Scan chains

   ===========  ==============================  =============  ===============
   Chains       Owner                           Flops a chain  Flops in all
   ===========  ==============================  =============  ===============
   0 to 175     Partition ``p`` holds 22p to    273 or 274     6,021 each
                22p+21
   176 to 187   Top                             250 or 251     3,009
   ===========  ==============================  =============  ===============

Chains shift in the ``shift`` mode at 200 MHz (5.0 ns), with ``scan_en`` and
``test_mode`` both at 1. ``test_mode`` holds every clock gate open, so every
flop shifts on each edge. In functional operation both are held at 0. While
either is 1 the responses, the registers, the write queues and the table
contents are undefined, whatever ``req`` carries, so a reset and a new table
load come before functional use. Each flop passes the chain on from its
inverted output, so a chain inverts or not by the number of its flops. The
order of the flops in each chain and the inversions at each position are
written by the scan stitch into ``build/LEVEL/scan_chains.tsv``. At each end a
partition's chain passes two non-inverting buffers between the block's pin and
the partition's pin.

The scan shift simulation shifted 64 bits through each of the 188 chains of
the final netlists and found none wrong. In the ``shift`` mode sign-off
reads a setup slack of +78.4 ps at SS and a hold slack of +6.7 ps at FF.
No test patterns were generated, and capture with ``scan_en`` at 0 and
``test_mode`` at 1 is no mode of the constraints, so it was not timed.

7. Reset
========

``rst_n`` is asynchronous and active low. It passes a two-flop synchronizer
and two register stages to every register of the block, so the whole block
enters and leaves reset on one edge. The clock must run while ``rst_n`` is
low, because every reset inside the block is synchronous. The reset timing
is given below, where ``E0`` is the first rising edge of ``clk`` at which the
synchronizer samples the new level of ``rst_n``.

.. table:: Reset timing

   ================================  ===================================================
   Event                             Edge or length
   ================================  ===================================================
   Minimum low time of ``rst_n``     2 cycles of ``clk``
   Registers cleared after a fall    ``E0 + 4``
   Block leaves reset after a rise   ``E0 + 4``, the first edge with normal updates
   First request taken after a rise  The request on ``req`` in the cycle before ``E0 + 4``
   First response after a rise       37 cycles after the first request taken
   ================================  ===================================================

Until the first reset the responses are unknown, so the chip must hold
``rst_n`` low for the minimum time with ``clk`` running before it uses the
block. After a reset ``rsp`` is all zero until the first response, and the
stage-to-bank map and the root pointer return to their reset values while
the SRAM contents are kept, as the interface specification gives in its
section 8. The reset check simulated the final netlist from an unknown
state and found all eight response valid bits known and low in every one of
the 48 cycles after a reset of 2 cycles.

8. Hand-off views
=================

``make handoff`` builds both levels as far as the views need and writes the
views of each level into ``build/handoff/LEVEL``, where ``LEVEL`` is
``lpm_partition`` or ``carlow_lpm``. The views are listed below.

.. table:: Hand-off views

   ===================  ========================================================================
   View                 Contents
   ===================  ========================================================================
   GDS                  Final layout, the top's with the partition's layout inside
   LEF                  Abstract with the outline, the pins and the obstructions
   Liberty              Timing at slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V, 25 C) and fast
                        (FF, 0.77 V, 0 C)
   Netlist              Final Verilog netlist
   SPEF                 Extracted wires of the final layout as sign-off extracted and timed them,
                        one file for each corner (``LEVEL_CORNER.spef``)
   SDC                  Constraints of the ``func`` and the ``shift`` mode, one file for each mode
                        and corner (``LEVEL_MODE_CORNER.sdc``)
   Clock latency table  CSV of the top's clock latencies, top only
   ===================  ========================================================================

The SPEF of each corner is copied from the level's sign-off run, and
``make handoff`` fails where that run is missing or read another final DEF.
The kit has one set of extraction rules, so the three files hold the same
wires. The constraints of each mode and corner are written by OpenROAD on
the final DEF and that corner's SPEF, one corner a session, as sign-off reads
them, so that each file names sign-off's register of reference at its
corner. ``make handoff`` then reads each level's netlist, SPEF and SDC, and
at the top the partition's Liberty view, in OpenSTA in one session for each
mode and corner, and holds every endpoint's worst setup and hold slack to
sign-off's within 0.1 ps (``make LEVEL=... check_handoff_timing``). On the
build of release 1.1 the ``func`` views of both levels and the ``shift``
views of the top agree with sign-off within 0.001 ps at SS, TT and FF, as
they did on release 1.0's (top run 18). The top's views are those of the
ECO's final database, and its SPEF those that the ECO's sign-off
extracted. For each group of the partition's ports, the least slack among the
endpoints whose worst path starts or ends at the group is listed below, in
ps, as the views give it.

.. table:: Port slack of the partition's views

   ===============  ===========  ==========  ===========  ==========
   Ports            Setup at SS  Hold at SS  Setup at FF  Hold at FF
   ===============  ===========  ==========  ===========  ==========
   ``req``          +26.66       +61.65      +137.26      +27.81
   ``cfg_valid``    +10.55       +89.10      +118.47      +53.71
   ``cfg_table``    +15.32       +82.27      +128.57      +39.49
   ``cfg_address``  +5.72        +73.86      +106.82      +34.08
   ``cfg_data``     +7.74        +50.69      +88.84       +28.07
   ``rst_n``        +26.87       +67.15      +146.10      +33.92
   ``rsp``          +101.86      +143.48     +249.04      +43.11
   ``cfg_done``     +80.65       +161.43     +220.05      +55.11
   ``scan_in``      +2.52        +47.53      +91.15       +8.42
   ``scan_out``     +29.70       +96.36      +91.89       +45.93
   ===============  ===========  ==========  ===========  ==========

In the ``shift`` mode the partition's views do not agree. OpenSTA and
OpenROAD pass no rising clock edge through a clock gate cell whose ``SE``
is held at 1, as ``test_mode`` holds every gate in that mode, so the
registers behind the partition's clock gates get no path, and the written
constraints take another register of reference than sign-off. Sign-off
times those registers, and its ``shift`` slacks are the ones that hold. The
miss is listed as ``handoff_shift`` in ``signoff/pending``.

The partition's Liberty views are its timing model, made from its own
constraints without their driving cells, and its port budgets are derived
in section 7.3 of the implementation specification.
``make LEVEL=carlow_lpm check_model_budgets`` reads the views of SS and FF
on the routed top, each in a session of its corner, and holds their arcs at
every spine pin of the eight copies to those budgets, with the transitions
and loads of each placement. The budgets count from the partition's mean
clock arrival with the transition at each copy's clock pin. On the build of
release 1.1 the least margin is 2.2 ps, at the setup of ``cfg_data[71]`` of
pipe 3 at SS, and the least at FF is 17.0 ps, at the hold of ``rsp[93]`` of
pipe 7. The partition's constraints drive its inputs with a
``BUFx2_ASAP7_75t_L``, about 18 ps of transition at the pin, while the
spine gives up to 154 ps at SS, so a level that places the partition must
size its drivers until the views leave their budgets whole, as the top's
ECO does. The kit has no layout
for the SRAM macro ``fakeram_256x128``, so the partition's GDS holds it as
an empty cell of that name, which the chip's assembly replaces with the
memory's layout.

9. Checks
=========

Both levels passed the whole sign-off with the release bars, and the
project's own checks of scan shift, reset, shares, floorplan, port budgets,
the timing views against the budgets, flat timing, the clock report and the
drop split passed on the same build. The items below were not checked, or were checked only in part.

.. table:: Items not checked

   ====================  ==========================================================================================================
   Item                  What was left out
   ====================  ==========================================================================================================
   DRC windows           The deck ran on 92 of the partition's 460 windows and on 828 of the top's 4,140. The others were not drawn.
   DRC stock markers     55,890 markers in the partition and 529,064 in the top lie in rules that stock blocks also break. They
                         were not judged.
   LVS                   The kit has no LVS deck. Metal and vias were traced to the cells' pins, and no device was extracted. The
                         SRAM is taken as its LEF pins, and the top traces the partitions to their pins only.
   Antennas              The kit has no antenna rules.
   Glitch power          The activity comes from a simulation without cell delays.
   SRAM model            The macro's view is typical only. Its timing is derated by 10%, so the timing inside the partitions
                         rests on an estimate, and the power, current and drop figures of section 5 are estimates.
   Parasitic corners     One set of resistance and capacitance rules serves the slow and the fast corner.
   Partition wires       The clock latency table, flat timing and the partition's Liberty views time the partition on
                         the layout tool's extraction, not on sign-off's, which the SPEF carries. Inside the partition
                         the two move endpoint slacks at SS by up to 36 ps.
   Shift views           The partition's ``shift`` views leave the registers behind its clock gates untimed in OpenSTA
                         (section 8).
   Equivalence           The final netlists were proved equal to the synthesized ones with ``scan_en`` and ``test_mode`` at 0,
                         without the scan outputs, which the scan shift simulation covers.
   Scan capture          No test patterns, and the capture mode is not timed.
   Crossings             Two entries of the top's crossing list, the scan inputs and the reserved response bits of the
                         partitions, are listed with a reason and were not verified.
   ====================  ==========================================================================================================

10. Changes after release
=========================

Release 1.1 changes one rule of the configuration decoder. A ``CFG_WRITE``
answered ``BUSY`` keeps the loaded low half, so that the refused write can
be repeated with its ``CFG_WRITE`` beat alone (the interface specification,
section 7.2). Software that repeats every refused write with both beats
runs unchanged on both releases. Nothing else at the pins changes, and the
port budgets, pin map, outline, clock tree and power grid are those of
release 1.0.

The change was made on release 1.0's routed top. The decoder's data flag
took a new fan-in cone of 28 gates, one gate of the old cone was removed,
and 85 nets were routed again, with every other cell where release 1.0
placed it. The partition is release 1.0's, byte for byte. Neither level
holds spare cells, so a change in the metal layers alone is not possible on
this base. A later change is made the same way, as a new cone in a
legalized and routed ECO, or by a new layout.
