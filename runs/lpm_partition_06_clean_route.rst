.. ============================================================================
.. lpm_partition_06_clean_route.rst  Column copies, split M6 share, clean route
.. ============================================================================

================================================
Partition run 6: the first route without faults
================================================

Runs 4 and 5 routed a floorplan that overflowed, and the detailed router
gave up with 13,229 violations. This run found the cause and removed it.
Seven trials ran the flow to the global route, each in a build folder of its
own, and the layouts were compared on a global route of the clock tree
stage's DEF with no extra rounds, which shows where the first routes lack
tracks. Most of the overflow lay on gcell edges of no horizontal capacity,
over the macros of the pin-side band below the top's free band of M6, where
M2 to M4 are the macros' own and M6 was reserved. Tracing the nets on those
edges back to their registers showed that nearly all ran from the queue's
entry registers to the banks' write ports::

   net15578 FROM u_queue.g_entry[0].data[107] TO 8 g_bank[0].u_bank.u_sram.u_macro ...
   net1156  FROM u_queue.g_entry[0].data[72]  TO 8 g_bank[0].u_bank.u_sram.u_macro ...

The four entries hold 512 bits, every macro selects its word from all of
them, and the queue stood at the west end of the logic band, so 512 wires
crossed every macro band. Moving the top's free band to the outer edge, or
splitting it into two sixths at both edges, only moved that overflow to the
other band. The queue now keeps one copy of the entry words for each channel
column (commit 9b34a36), which leaves only the 128-bit broadcast word to
run along the logic band. The partition's flops rose from 4,449 to 6,021,
so it now has 22 scan chains.

With the copies the outer band was clear, and the rest of the overflow lay
over the pin-side macros beside the central column, under the free band.
Splitting the top's third of M6 into two bands of a sixth at the pin edge
and at the outer edge (commit 4986683) then gave the first detailed route
with no violation. Two further trials kept the gap between the outer band's
middle pairs clear of cells as well, and both overflowed more, so the gap
stays open. The trials compare as follows, with slacks in ps at SS.

.. table:: Trial global routes

   =====  =============  =============================  ===============  ======  ========  ==========
   Trial  Entry words    Free M6                        First overflow   Placed  After GR  Router
   =====  =============  =============================  ===============  ======  ========  ==========
   1      one copy       one third, pin edge            67,367           +12.4   -583.9    not run
   2      one copy       one third, outer edge          132,289          +15.7   -940.5    not run
   3      one copy       two sixths, both edges         109,691          -12.4   -899.9    not run
   4      column copies  one third, pin edge            41,511           -23.3   -366.3    not run
   5      column copies  two sixths, both edges         49,882           -28.3   -137.3    0
   6      column copies  as 5, outer gap kept clear     79,674           -15.3   -124.6    not run
   7      column copies  as 4, outer gap kept clear     65,871           -76.5   -432.7    not run
   =====  =============  =============================  ===============  ======  ========  ==========

First overflow counts the tracks short at the first routes of the stage,
before its own extra rounds. Every trial's global route then ended with no
edge short of tracks. Trial 1 read its synthesis constraints before the
port budgets of commit 77719ea and its later stages after them.

The first full run on trial 5's floorplan missed setup by 99 ps on extracted
wires, on the broadcast into the far column copies and on the stages' done
flags into the queue. The queue now registers the done flags (commit
f3bc3b2). A smaller budget on ``cfg_*`` let the placer draw the copies
toward the broadcast pins, and their words then missed by 382 ps after
routing. Holding the copies in regions under their channels overflowed the
logic band, with 150,687 tracks short at the first route. The budget went
back to 400 ps, and the configuration pins moved to the mouths of the two
channels beside the central column (commit fe7e043).

.. table:: Final figures before and after

   ==============================  ==============  ==============
   Figure                          Run 5, b6f1478  Run 6, fe7e043
   ==============================  ==============  ==============
   Global route edges short        516             0
   Router violations               13,229          0
   Setup at SS, extracted, ps      -434.7          -85.2
   TNS at SS, ps                   -33,844         -2,452
   Hold at FF, ps                  -64.9           +2.8
   Hold at SS, ps                  not read        -4.9
   Skew at SS and FF, ps           130.7 / 101.3   49.5 / 42.9
   Utilization                     62.3%           63.9%
   Standard cells                  33,526          35,852
   Hold cells, of cell area        2.9%            5.9%
   SLVT, of cells                  22.8%           25.0%
   ==============================  ==============  ==============

The worst paths of the final stage run from the input register's valid flag
to bank 4, whose token write in the entry cycle crosses the partition, from
``cfg_valid`` to the clock gates of the far copies, and from scan inputs to
the chains' first flops in the functional mode. The SRAMs lead the flops'
mean by 18.5 ps at SS after routing, against the plan's 10 ps, while they
met it at the clock tree stage (6.4 ps).

The router warns of metal within the abutment spacing of the die's edge in
15 places on M3. The sign-off of this layout is recorded in run 7.
