.. ============================================================================
.. budgets.rst  Partition port budgets derived from the spine registers
.. ============================================================================

==========================================
CARLOW-LPM partition port budgets
==========================================

1. Design
=========

Every port of ``lpm_partition`` that carries data in functional operation
meets a register of the top in the spine. The second spine request register
of the pipe drives ``req``, the broadcast register of the column drives
``cfg_*``, and the spine reset register of the column drives ``rst_n``. The
spine response register of the pipe captures ``rsp``, and the return register
of the column captures ``cfg_done``. The scan ports run straight to the
block's own ports. The budgets below are the input and output delays that the
partition's constraints give these ports, measured from the mean clock
arrival at the partition's own registers. They are derived once and hold in
all eight placements.

2. Placement of the spine registers
===================================

The partitions face the spine with their pin edge, the north copies standing
R0 and the south copies MX. Mirroring about the x axis keeps every pin at the
same x, and the spine is 30.24 um high in every column, so the path from a
spine register to a partition pin has the same length in all eight
placements. Each column has its own broadcast, reset and return registers,
so no path at the partition boundary crosses from one column to another.

A spine register stands in the spine under or over the pin that it serves.
Its wire to the pin is taken as at most 60 um, which is the full height of
the spine plus 30 um along it for the spread of a 96-bit register bank. The
broadcast and reset registers drive one pin of each partition of their
column, at the same x on both sides of the spine, so their wire is also
within 60 um. Their wire to the next column's register is driven by a buffer
of its own and does not load the register.

3. Clock arrival
================

The spine's leaf trees are delayed to match the partition's pin-to-register
latency, so that the paths across the boundary meet hold by balance. The
budgets assume that every spine register of column ``c`` is clocked within
30 ps of the mean clock arrival at the registers of partitions ``2c`` and
``2c+1``, early or late, at SS and at FF. Inside a partition the 60 ps skew
limit spreads the registers 30 ps each way around their mean, so a spine
register and a partition register are at most 60 ps apart, and the block's
120 ps limit leaves 60 ps for the spread between the column taps. This
window is a target of the top's clock tree.

4. Wire and cell delays
=======================

The delays were computed with the kit's LVT Liberty at SS (0.63 V, 100 C) and
FF, and the platform's layer resistance and capacitance. They are estimates
until the top is extracted. The delay of a repeated wire is given below for
one stage of a buffer and 100 um of wire.

.. table:: Repeated wire, per 100 um

   =====  ===========================  ======  ======
   Layer  Repeater                     SS, ps  FF, ps
   =====  ===========================  ======  ======
   M7     BUFx6f every 100 um          44      28
   M6     BUFx6f every 100 um          48      30
   M7     BUFx12f every 200 um         38      30
   M6     BUFx12f every 200 um         42      33
   =====  ===========================  ======  ======

The cell figures that enter the budgets are given below, for scan flops of
strength x1 to x4. The clock-to-output at SS drives 60 um of M6 and one input
of BUFx2 and includes the 4 ps of that wire. The clock-to-output at FF drives
5 um.

.. table:: Spine register figures

   ========================================  ===========  ==========
   Figure                                    Value, ps    Flop
   ========================================  ===========  ==========
   Clock to partition pin, SS, 60 um         96.5         SDFHx2
   Clock to partition pin, SS, 60 um         114.6        SDFHx1
   Clock to partition pin, FF, 5 um          24.6         SDFHx4
   Setup, SS, largest                        31.3         SDFHx4
   Hold, FF, largest                         4.1          SDFHx2
   RC delay of 60 um of M6 beyond the pin    4.2          any
   ========================================  ===========  ==========

5. Derivation
=============

An input budget is the latest or earliest time after the partition's mean
clock arrival at which the data can change at the pin. An output budget is
the time that the top takes after the pin, so that the partition must
deliver by the period less the maximum, and hold until the negative of the
minimum. Late figures carry the 5% late derate, early ones the 5% early
derate. The derivation is given below.

.. table:: Budget derivation

   =======================  ===================================================  ========  ========
   Budget                   Terms                                                Sum, ps   Given, ps
   =======================  ===================================================  ========  ========
   Input, maximum           30 clock + 1.05 x 96.5 clock to pin                  131.3     160
   Input, minimum           -30 clock + 0.95 x 24.6 clock to pin                 -6.6      -10
   Output, maximum          30 clock + 31.3 setup + 1.05 x 4.2 wire              65.7      100
   Output, minimum          -(30 clock + 4.1 hold) + 0 wire                      -34.1     -40
   =======================  ===================================================  ========  ========

The maximum input budget also covers an SDFHx1 spine register, whose sum is
150.3 ps. The margin on the maximum output budget pays for one repeater if a
return register stands further from its pin than 60 um. The minimum budgets
are rounded down, which asks the partition for a little more hold margin.

The scan ports have no spine register. Their budget is the block port's,
half the period in ``func`` and 40% in ``shift``, plus the repeated wire of up
to 236 um between the block's edge and the partition's pin edge (the strip, a
partition and the spine), about 130 ps with the port buffer.

6. Budgets
==========

The partition's constraints take the values below. Outputs see a load of
12 fF, which is 60 um of M6 and one flop input, and inputs a transition of
90 ps, which is the transition after 60 um from an SDFHx2 at SS.

.. table:: Partition port budgets

   ==========================================  ======  =========  =========  ==========  ==========
   Ports                                       Mode    Input max  Input min  Output max  Output min
   ==========================================  ======  =========  =========  ==========  ==========
   ``req``, ``cfg_*``, ``rst_n``               func    160        -10
   ``rsp``, ``cfg_done``                       func                          100         -40
   ``scan_in``, ``scan_en``, ``test_mode``     func    500        0
   ``scan_out``                                func                          500         0
   Every port but ``clk``                      shift   2200       0          2200        0
   ==========================================  ======  =========  =========  ==========  ==========

These leave the partition 540 ps from a spine input to its first register and
600 ps from its last register to a spine output, after the 20 ps setup
uncertainty.
