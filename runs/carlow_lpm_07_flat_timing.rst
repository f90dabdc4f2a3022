.. ============================================================================
.. carlow_lpm_07_flat_timing.rst  Flat timing and clock report of the block
.. ============================================================================

==================================================
Top run 7: flat timing and clock report
==================================================

The block was timed flat for the first time, with ``make LEVEL=carlow_lpm
check_flat_timing check_clock_report``. Each session of
``scripts/flat_timing.tcl`` runs in OpenSTA on one mode and one corner. It
links the top's final netlist with the partition's final netlist, reads the
top's SPEF and, for each of the eight ``g_pipe[p].u_partition`` instances, the
partition's SPEF with ``read_spef -path``, and then the committed SDC of the
mode with its 5% derates and the SRAM's 10%. The modes are those of the
top's sign-off configuration (``func`` and ``shift``), and the corners SS and
FF, the two corners of a mode running side by side on two threads each.
Setup is judged at SS, and hold at SS and FF. The flat design holds about
331,800 standard cells and 128 SRAMs. A session fails on a missing file, a
driver with loads but no extracted wire, an unread report or negative slack,
and a session that stops early leaves no ``FLAT TIMING DONE`` line, which
fails both checks. The clock report (``scripts/clock_report.tcl``) is taken
in the ``func`` sessions, from the clock port to every register and SRAM
clock pin, and groups the sinks by partition instance, by SRAM group (node
banks and result macros) and over the block.

On the build of commit 9e8f8c4, which is the partition and the top of this
branch after the merge of the band rows, the clock report passes and flat
timing fails on setup at SS in the ``func`` mode alone. Every instance of the
partition misses by 33.7 ps on 54 endpoints, on the read of pin-side node
bank 10 into stage 0 and the similar reads into stages 6 and 7. The top
misses by 12.7 ps on two request registers of spine 6, fed by ``req[667]``
and ``req[658]`` through four hold cells, where the top's final stage reads
-11.7 ps. Hold is met in both modes at both corners, by 11.0 ps at FF in the
top's own paths. The paths that cross a partition pin meet setup by 16.8 ps
and hold by 51.8 ps at FF. The partition's worst path alone, ``cfg_valid``
into the queue copies' clock gates at -47.7 ps against the input budget of
400 ps, meets flat, where it starts at the column's broadcast register. The
partition's paths through an SRAM read rest on the macro's typical-only
view, derated by 10%, so their slacks are estimates.

Four runs were made, as listed below. The fourth, of the ``func`` mode
alone, timed the build after the merge of the partition's M2 end caps at the
detailed route (commit 7006935). The first timed the build of commit
d459a95, before the band rows of the partition's floorplan. It read the
partition's skew at SS as 68.6 ps in all eight instances, the 68.7 ps of the
partition's own final stage, against the limit of 60 ps. The second and third
timed the build of commit 9e8f8c4, whose band rows brought it to 26.5 ps. The
second read the SDC ahead of the parasitics, so that the port budgets'
register of reference was chosen on arrivals without wires. That register
came out 23.6 ps later on the wires than the flow's, and the request input
``req[667]`` missed by 22.1 ps where the flow's final stage read -11.7 ps on
the same path. The sessions now read the SDC after the parasitics, as
sign-off does. The SDC sets every port load ahead of the first timing
update, which the choice of that register starts, so no load comes after the
wires.

.. table:: Flat runs, slacks in ps

   =======================================  ==============  ==============  ==============  ==============
   Figure                                   Run 1           Run 2           Run 3           Run 4
   =======================================  ==============  ==============  ==============  ==============
   Build of commit                          d459a95         9e8f8c4         9e8f8c4         f736b85
   Scripts of commit                        00b0c6b         47102fa         3ed0073         f3c227c
   SDC read                                 before SPEF     before SPEF     after SPEF      after SPEF
   Setup, func, SS, in the partitions       -32.1           -33.7           -33.7           -32.4
   Setup, func, SS, in the top              -0.8            -22.1           -12.7           -25.2
   Setup, func, SS, violating endpoints     497             438             434             426
   Setup TNS, func, SS                      -5,696.8        -3,214.1        -3,180.4        -3,314.4
   Setup, func, SS, across partition pins   not read        +16.8           +16.8           +70.0
   Hold, func, SS                           +28.4           +30.8           +30.8           +19.6
   Hold, func, FF                           +11.7           +11.0           +11.0           +1.9
   Hold, func, FF, across partition pins    not read        +58.8           +51.8           +51.1
   Setup, shift, SS                         +1,986.3        not run         +1,974.6        not run
   Hold, shift, SS and FF                   +30.8, +12.5    not run         +35.9, +11.0    not run
   Insertion, SS                            385.4 to 537.7  370.0 to 501.6  370.0 to 501.6  370.2 to 500.0
   Insertion, FF                            273.8 to 382.5  262.6 to 348.5  262.6 to 348.5  263.1 to 347.2
   Skew over the block, SS and FF           87.3, 63.7      69.4, 43.8      69.4, 43.8      67.5, 42.0
   Skew in each partition, SS and FF        68.6, 54.9      26.5, 21.4      26.5, 21.4      26.5, 21.4
   SRAM ahead of the flops' mean, SS        2.0             11.5            11.5            11.5
   =======================================  ==============  ==============  ==============  ==============

The third run's verdicts, from ``checks/flat/flat_timing.log`` and
``checks/flat/clock_report.log`` of its build folder, read::

   FAIL  setup/func/SS  worst -33.7 ps on 434 violating endpoints; inside the partitions -33.7 ps, top -12.7 ps, across partition pins 16.8 ps
   PASS  hold/func/SS  worst 30.8 ps on 0 violating endpoints; inside the partitions 30.8 ps, top 35.9 ps, across partition pins 95.1 ps
   PASS  hold/func/FF  worst 11.0 ps on 0 violating endpoints; inside the partitions 11.9 ps, top 11.0 ps, across partition pins 51.8 ps
   PASS  setup/shift/SS  worst 1974.6 ps on 0 violating endpoints; inside the partitions 1974.6 ps, top 2129.6 ps, across partition pins 1974.6 ps
   PASS  hold/shift/FF  worst 11.0 ps on 0 violating endpoints; inside the partitions 18.2 ps, top 11.0 ps, across partition pins 44.4 ps
   PASS  clock/func/SS/block/all  insertion 370.0 to 501.6 ps (limit 646), skew 69.4 ps (limit 120) over 51305 sinks, ...
   PASS  clock/func/SS/g_pipe[0].u_partition/all  insertion 408.7 to 501.5 ps (limit 646), skew 26.5 ps (limit 60) over 6037 sinks, ...

The clock report at SS is given below for the first and last partition
instance, the top and the block. Insertion runs from the earliest early
arrival to the latest late arrival, and skew is the spread of the arrivals
taken midway between early and late. The two partitions of a column differ
by 0.2 ps at most and the four columns by up to 6 ps, and every instance's
skew is the partition's own 26.5 ps.

.. table:: Clock report at SS, run 3, ps

   ===============  =============  ======  ==============  =====  ====
   Owner            Group          Sinks   Insertion       Mean   Skew
   ===============  =============  ======  ==============  =====  ====
   ``g_pipe[0]``    all            6,037   408.7 to 501.5  455.7  26.5
   ``g_pipe[0]``    node banks     12      412.4 to 494.6  451.8  17.7
   ``g_pipe[0]``    result macros  4       428.3 to 497.1  462.2  4.6
   ``g_pipe[7]``    all            6,037   403.1 to 495.2  449.8  26.5
   ``g_pipe[7]``    node banks     12      406.8 to 488.3  445.8  17.7
   ``g_pipe[7]``    result macros  4       422.7 to 490.8  456.2  4.6
   Top              flops          3,009   370.0 to 482.9  432.2  51.7
   Block            all            51,305  370.0 to 501.6  451.9  69.4
   Block            node banks     96      406.8 to 494.6  449.1  23.7
   Block            result macros  32      422.7 to 497.2  459.5  10.6
   ===============  =============  ======  ==============  =====  ====

At FF the block's insertion is 262.6 to 348.5 ps and its skew 43.8 ps, and
each instance's skew 21.4 ps. The earliest SRAM of every instance leads its
flops' mean by 11.5 ps at SS and 1.6 ps at FF. The report gives the lead as a
figure, since it is a limit of the partition's own tree and not of the clock
report's targets, and it stays in the pending list as the partition's miss.

The sign-off command's notes on closing an ASAP7 block give three figures
of flat timing, which these runs were compared with. Hold inside a partition was not worse flat than
alone, since the worst hold path inside each instance reads +11.9 ps at FF
flat, as the partition's own final stage reads it. Every instance gives the
same slack inside, because it takes one netlist and one SPEF and differs from
the others only by its clock arrival at the pin, which every path inside
shares. The paths across the partition pins keep 51.8 ps of hold at
FF, so the driving cell that a timing view would count into its arcs does
not bind here. The partition's views are in any case written from an SDC
without ``set_driving_cell``. The four sessions of run 3 took 34 minutes, two
at a time on two threads each, against the two minutes a corner that the
notes give for 160,000 cells. Most of it is the reading of nine SPEFs, 108 MB
for each partition instance, and the first timing update.

Both checks were run once on a faulty top (``make LEVEL=lpm_partition
check_flat_bad``, a part of ``checks_bad``), written by
``tests/cases/check_flat_timing/late_feed.py`` and linked with the partition
of the first build. Two
partitions stand in it, with partition 1 clocked through four delay cells and
fed by partition 0's responses. Both checks failed, as they must::

   FAIL  hold/func/FF  worst -158.2 ps on 89 violating endpoints; inside the partitions -158.2 ps, top 237.3 ps, across partition pins -158.2 ps
   FAIL  clock/func/SS/block/all  insertion 212.0 to 817.5 ps (limit 646), skew 537.3 ps (limit 120) over 12074 sinks, ...

Not checked: the typical corner, setup at FF, slew, capacitance and pulse
width in the flat design, and crosstalk. Each partition instance reads the
same extraction, so the top's M7 wires over a partition and the partition's
wires under them are extracted apart, without their coupling. The top's
``set_max_delay`` bound on the partition input pins, a budget of the
hierarchical flow, names module pins, which no flat path ends at, so the
flat sessions drop it and time those paths from register to register. The
port budgets count from the register nearest the mean arrival over all the
block's registers, the partitions' among them, where sign-off of the top
counts over the top's own registers. In run 3 the mean over the block was
451.9 ps at SS against 432.2 ps over the top's registers, so the flat
figures of the request and response ports, and the top's misses among them,
are taken against a later reference than sign-off's. In run 4 that
register's late arrival was 482.8 ps, where the top's final stage took 452.7
ps, and ``req[684]`` missed by 25.2 ps flat against +5.0 ps in the flow.
The changes of the top's constraints, the configuration queue and the scan
stitching merged at commit 842e496 came after run 4 and were not timed flat.
The partition's M2 end caps at the detailed route (commit 7006935), merged
after run 3, change its routing and were not timed flat.

Run 5 timed the functional mode at SS and FF on the build of commit 697d413,
whose partition meets setup alone (+3.0 ps in sign-off) and whose top is
that of top run 8. Setup now meets inside every partition instance. The 21
misses, -176.9 ps in all, are the spine's request registers, whose port
budget the flat session counts from the block's mean arrival, as described
above::

   FAIL  setup/func/SS  worst -13.2 ps on 21 violating endpoints; inside the partitions 4.0 ps, top -13.2 ps, across partition pins 93.8 ps
   PASS  hold/func/FF  worst 12.3 ps on 0 violating endpoints; inside the partitions 12.3 ps, top 13.4 ps, across partition pins 51.3 ps
   PASS  clock/func/SS/block/all  insertion 370.9 to 503.4 ps (limit 646), skew 71.2 ps (limit 120) over 51305 sinks

.. table:: Flat figures of run 5

   ==================================  =================
   Figure                              Commit 697d413
   ==================================  =================
   Setup SS, inside the partitions     +4.0 ps
   Setup SS, top                       -13.2 ps
   Hold SS and FF                      +28.6 / +12.3 ps
   Insertion SS                        370.9 to 503.4 ps
   Skew over the block SS              71.2 ps
   Skew in a partition SS              24.7 ps
   Earliest SRAM ahead, SS             13.0 ps
   ==================================  =================

The shift mode was not timed flat in run 5.
