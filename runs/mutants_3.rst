.. ============================================================================
.. mutants_3.rst  Partition mutant 5 at a release
.. ============================================================================

==============================================
Mutants run 3: partition mutant 5 at a release
==============================================

1. Cause
========

The release sign-off of the partition, on commit c0ba538, caught 29 of 30
mutants over all modules and 18 of 20 in control logic, and passed. Its one
new survivor is mutant 5, which inverts the clock at pin ``CLK`` of
``u_queue.g_entry[3].g_copy[1].u_clock_gate.u_cell``, the gate of the word
copy of queue entry 3 in column 1. At a release only the design's own bench,
``carlow_lpm_tb``, counts for the partition's mutants. The partition's bench,
``lpm_partition_tb``, counts only in the other runs, where it caught the
mutant (commit 69611a0).

With the clock inverted, the gate's latch is open while ``clk`` is high and
its clock rises on the falling edge of ``clk``. While the entry is free, the
copy takes ``cfg_data`` on each falling edge instead of each rising edge, so
the last word that it takes is the value of ``cfg_data`` half a cycle before
the entry is loaded. Nothing reads the copy on the edge that loads the entry.
The earliest reader is a register token, which takes the copy one edge later.

In the top, ``cfg_data`` of every partition comes from a column register of
the configuration broadcast and changes only on the rising edge, so in a
zero-delay simulation the copy takes the same word as without the mutant and
no pin of the partition changes. No test of the top's bench can catch it,
and none was added. The partition's bench changes every input 400 ps after
the rising edge, the latest arrival of the partition's input budget (the
implementation specification, section 7.3). The falling edge comes at
360 ps, so the copy keeps the random value that the idle cycle before the
write carried.

2. Test
=======

The partition's bench needed no change. Each of its rounds writes the 17
targets through the queue entries in turn, so that over four rounds every
target is written from every entry, and reads both halves of each back. Bank
3 is in column 1, and in round 0 it is written from entry 3. The bench's run
time is unchanged.

The mutant copy of the release run was built with the partition's bench in
place of the top's, using the files of ``mutants/bench0/build.log.cmd`` with
``lpm_partition_tb`` as the top module and ``tb/lpm_partition_tb.sv`` in
place of the top's bench files, and run as ``mutants/runs/5.log.cmd`` runs
its bench::

   verilator --timing --timescale 1ns/1ps --cc --main --exe --prefix Vbench --top-module lpm_partition_tb -o bench \
     --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= <mutant copy files> tb/lpm_partition_tb.sv
   bench +verilator+seed+1 +verilator+rand+reset+1 +seed=1 +period_ns=0.72 +signoff_mutant=5

To confirm the cause, the same build was repeated with a copy of the bench
whose input arrival was set to 100 ps, before the falling edge. That copy
was not committed.

3. Results
==========

Both seeds failed on mutant 5 at the first read-back of bank 3::

   ERROR 113.800 ns, edge 158: tag 8 answered b0020000cf9a3c143e2a1fd6, expected b0020000466d0e0beafef582
   ERROR 114.520 ns, edge 159: tag 9 answered b00240009a8d784bfec27d47, expected b0024000275c3a5327ac7e61
   RESULT seed 1: 1463 edges, 137 writes, 274 reads checked, 18 errors
   BENCH FAIL

   ERROR 113.080 ns, edge 157: tag 8 answered b0020000c5a38609ccd7077b, expected b0020000f3c7525377e81656
   RESULT seed 2: 1459 edges, 137 writes, 274 reads checked, 18 errors
   BENCH FAIL

The runs of the mutant copy are listed below, by input arrival.

.. table:: Runs of the mutant copy with the partition's bench

   ===============  ========  ==============  ==============
   Input arrival    Seed      Mutant 5        No mutant
   ===============  ========  ==============  ==============
   400 ps           1         FAIL, 18        PASS, 0
   400 ps           2         FAIL, 18        PASS, 0
   100 ps           1         PASS, 0         PASS, 0
   100 ps           2         PASS, 0         PASS, 0
   ===============  ========  ==============  ==============

The sign-off's bench check runs only the top's bench, and passed on the
RTL. Its coverage and mutants checks run both benches, and without a
mutant both seeds of the partition's bench passed there too. The mutants
check caught mutant 5 with the partition's bench, and its release figure
from the top's bench alone stayed 96.7%::

   signoff run signoff/lpm_partition.toml --only lock,design,bench --out build/sig_bench -j 2
   PASS  bench        13 of 13 items passed, 141 s

   signoff run signoff/lpm_partition.toml --only lock,design,coverage,mutants --out build/sig_mutants -j 2
   PASS  coverage     3 of 3 items passed, 325 s
   PASS  mutants      2 of 2 items passed, 519 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
   all pass 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
   5,all,caught,lpm_partition_tb.seed=1,rtl/lpm_clock_gate.sv:12: ... inverted at pin CLK of u_queue.g_entry[3].g_copy[1].u_clock_gate.u_cell

The two runs took 2.4 and 8.7 minutes at two threads, on commits 71dda29
and b8448ee, which differ only in the plan and whose bench and RTL are
those of the release run.

The sign-off's figures are given below, for the release run and for the
runs above.

.. table:: Partition mutant figures

   ==================================  ==================  ==================
   Figure                              Release, c0ba538    Runs above         
   ==================================  ==================  ==================
   Mutants over all modules, counted   29 of 30            30 of 30
   Mutants in control logic, counted   18 of 20            18 of 20
   Top's bench alone, all              96.7%               96.7%
   Mutant 5                            survived            caught, seed 1
   ==================================  ==================  ==================

4. Not checked
==============

The release's mutant figures stay at 29 of 30 and 18 of 20, since the
partition's bench does not count there, and the release itself was not run
again. Mutant 5 was judged from the RTL and from zero-delay runs, and not
from a simulation of the top with delays. A test in the top's bench that
catches it cannot be written while the top drives ``cfg_data`` from
registers on the rising edge.
