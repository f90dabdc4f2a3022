.. ============================================================================
.. carlow_lpm_18_handoff_timing.rst  Hand-off views timed against sign-off
.. ============================================================================

==================================================
Top run 18: the hand-off views against sign-off
==================================================

Chip integration times the block from its hand-off netlist, SPEF and SDC,
so these must give the slacks that sign-off gave. Release 1.0's hand-off
had two faults. The top's constraints took another register of reference
for the port budgets than sign-off, and the partition's SPEF came from the
layout tool's own extraction, not from the extraction that sign-off timed.
This run measured both on the build of release 1.0, fixed the hand-off
rules at commit 25534a5 and added a check of the views against sign-off at
commit 66403a9.

1. Cause
========

The port budgets count from the register whose clock arrival lies nearest
the mean arrival, and the constraints choose it by name when they are read.
Sign-off reads them in one session for each corner, so each corner has its
own register. The hand-off constraints were written in one session of the
layout tool with the slow and the fast corner loaded together, which takes
the register nearest the mean at both at once. The registers are listed
below, with their arrival on sign-off's wires in ps.

.. table:: Registers of reference of the func mode

   =========  ======  ===================================================  =======  ===================================================  =======
   Level      Corner  Release 1.0 hand-off                                 Arrival  Sign-off                                             Arrival
   =========  ======  ===================================================  =======  ===================================================  =======
   Top        SS      ``g_spine[1].u_spine_pipe.partition_request_q[74]``  455.1    ``g_spine[7].u_spine_pipe.response_q[77]``           451.5
   Top        TT      same                                                 362.0    ``g_spine[1].u_spine_pipe.partition_request_q[39]``  363.0
   Top        FF      same                                                 311.9    ``g_spine[3].u_spine_pipe.partition_request_q[77]``  315.7
   Partition  SS      ``u_queue.g_entry[0].g_copy[1].data[118]``           225.3    ``g_stage[6].u_stage.node_word[17]``                 224.0
   Partition  TT      same                                                 173.7    ``g_stage[6].u_stage.out_payload[30]``               172.7
   Partition  FF      same                                                 145.8    ``g_stage[7].u_stage.out_payload[5]``                145.1
   =========  ======  ===================================================  =======  ===================================================  =======

At the top every port slack moved by the gap, 3.6 ps at SS and 3.9 ps at
FF. The partition's register was chosen on the layout tool's wires, whose
SPEF was handed over too, and there the extraction dominates. Timed on the
release 1.0 views in OpenSTA, every port group of both levels failed, with
these lines among them::

   FAIL  carlow_lpm/func/SS/rsp/setup  +56.41 ps against sign-off's +52.59 ps, 768 endpoints, largest difference +3.814 ps (at most 0.100) at rsp[158]
   FAIL  carlow_lpm/func/FF/req/hold  +19.27 ps against sign-off's +23.07 ps, 768 endpoints, largest difference -3.806 ps (at most 0.100) at g_spine[0].u_spine_pipe.request_q[26]$_SDFF_PP0_/D
   FAIL  lpm_partition/func/SS/scan_in/setup  +5.69 ps against sign-off's +2.52 ps, 22 endpoints, largest difference -14.216 ps (at most 0.100) at rsp_data[22]$_SDFF_PP0_/SI
   FAIL  lpm_partition/func/SS/registers/setup  +4.60 ps against sign-off's +3.14 ps, 12041 endpoints, largest difference -36.025 ps (at most 0.100) at g_stage[4].u_stage.u_clock_gate.u_cell/ENA

The release 1.0 SDC of each level also named the slow corner's library in
every ``set_driving_cell``, so OpenSTA stopped reading it at FF::

   Error 115: lpm_partition_func.sdc line 902, library 'asap7sc7p5t_INVBUF_LVT_SS_nldm_211120' not found.

The FF figures of the release 1.0 views below were read from a copy
without the library names.

2. Fix
======

``make handoff`` now writes the constraints of each mode for each corner,
``LEVEL_MODE_CORNER.sdc``, each in an OpenROAD session of that corner
alone on the final DEF and sign-off's SPEF of the corner, as sign-off reads
them. A first version ran the session in the layout tool. It chose
sign-off's register at the top, but at the partition it took another
register at SS and at FF, which left the port slacks 0.07 ps (setup) and
0.19 ps (hold) from sign-off's at SS, so the session moved to OpenROAD.

The SPEF of each corner, ``LEVEL_CORNER.spef``, is sign-off's own, copied
from the level's sign-off run. The copy is made only when the run's report
names the same final DEF, by its hash, and its parasitics check passed at
that corner. A missing run fails the target::

   FAIL  handoff  /tmp/hx/lpm_partition/lpm_partition_slow.spef: /tmp/nonexistent/report.json is missing; run the level's sign-off first

The level's final database is read from ``HANDOFF_SOURCE_DIR``, and its
abstract from ``HANDOFF_ABSTRACT_DIR``, so that the top's views can be
taken from an ECO's database. The sign-off run is ``HANDOFF_SIGNOFF_DIR``.

3. Check
========

``make LEVEL=... check_handoff_timing`` reads the level's hand-off netlist,
SPEF and SDC of each mode and corner in OpenSTA, with the corner's Liberty
and at the top the partition's hand-off view, and writes every endpoint's
worst setup and hold slack. Each is compared with sign-off's slack of the
same endpoint, mode and corner. The endpoints are grouped by the port that
starts or ends their worst path and the rest as the registers' paths. A
group passes when every endpoint lies within 0.1 ps of sign-off's. Both
sides run the same timer on the same netlist, wires and constraints, and
agree to 0.001 ps, the rounding of their tables. A register of reference
that arrives 1 ps from sign-off's moves every port slack by about as much.
``make handoff`` runs the check on both levels after the views.

With every budget of the top's func SDC at SS counted from pipe 0's first
request register, which arrives 14 ps ahead of the mean, the check fails
every port group and passes the registers' paths, as it must
(``check_handoff_timing_bad``)::

   FAIL  carlow_lpm/func/SS/rsp/setup  +37.26 ps against sign-off's +52.59 ps, 768 endpoints, largest difference -15.336 ps (at most 0.100) at rsp[144]
   PASS  carlow_lpm/func/SS/registers/setup  +8.02 ps against sign-off's +8.02 ps, 7411 endpoints, largest difference -0.001 ps (at most 0.100)

4. Result
=========

The views were built and checked on copies of release 1.0's final
databases, DEFs, netlists, GDS, abstracts and sign-off runs, without a new
layout. The func mode of both levels and the shift mode of the top agree
with sign-off within 0.001 ps at SS, TT and FF, and the written registers
of reference are sign-off's. The largest differences of the func mode
before and after are given below, in ps.

.. table:: Largest difference from sign-off, func mode

   =========  ======  =====================  ======================  ========  =============
   Level      Corner  Release 1.0, ports     Release 1.0, registers  This run  Groups passed
   =========  ======  =====================  ======================  ========  =============
   Top        SS      3.8 setup, 3.3 hold    0.001                   0.001     9 of 9
   Top        FF      3.9 setup, 3.8 hold    0.001                   0.001     9 of 9
   Partition  SS      14.2 setup, 10.6 hold  36.0 setup, 27.9 hold   0.001     22 of 22
   Partition  FF      10.9 setup, 9.8 hold   16.5 setup, 12.4 hold   0.001     22 of 22
   =========  ======  =====================  ======================  ========  =============

The worst port slacks of the views are sign-off's. At the top they are
+34.18 ps for ``req`` setup and +52.59 ps for ``rsp`` setup at SS, and
+23.07 ps for ``req`` hold and +52.87 ps for ``rsp`` hold at FF. In the
partition the least are +2.52 ps for ``scan_in`` setup at SS, +5.72 ps for
``cfg_address`` setup among the spine inputs, and +8.42 ps for ``scan_in``
hold at FF::

   PASS  carlow_lpm/func/SS/req/setup  +34.18 ps against sign-off's +34.18 ps, 514 endpoints, largest difference +0.001 ps (at most 0.100)
   PASS  carlow_lpm/func/FF/req/hold  +23.07 ps against sign-off's +23.07 ps, 768 endpoints, largest difference +0.001 ps (at most 0.100)
   PASS  lpm_partition/func/SS/scan_in/setup  +2.52 ps against sign-off's +2.52 ps, 22 endpoints, largest difference +0.000 ps (at most 0.100)
   PASS  lpm_partition/func/SS/cfg_address/setup  +5.72 ps against sign-off's +5.72 ps, 58 endpoints, largest difference -0.001 ps (at most 0.100)
   PASS  lpm_partition/func/FF/scan_in/hold  +8.42 ps against sign-off's +8.42 ps, 22 endpoints, largest difference -0.001 ps (at most 0.100)

The partition's shift mode fails at all three corners. OpenSTA and OpenROAD
pass no rising clock edge through a clock gate cell whose SE is held at 1,
as ``test_mode`` holds every gate in shift, so the registers behind the
partition's gates have no path, and the constraints' register of reference
is chosen among the others. Sign-off times those registers in its own
sessions. At SS 12,509 of the 14,384 endpoints on each side are missing,
and the written register, ``u_queue.done_seen[10]``, leaves the port
slacks 5.9 ps (setup) and 6.3 ps (hold) from sign-off's::

   FAIL  lpm_partition/shift/SS/endpoints  25018 endpoints only in the sign-off table, first g_bank[0].u_bank.read_high$_SDFF_PP0_/SI (setup)
   FAIL  lpm_partition/shift/SS/scan_out/hold  +131.71 ps against sign-off's +125.44 ps, 1 endpoints, largest difference +6.272 ps (at most 0.100) at scan_out[3]

The miss stands in ``signoff/pending`` as ``handoff_shift``, so
``make handoff`` ends in failure until it is cleared.

5. Runs
=======

The parts ran at two threads each, at most three cores together, while
other work loaded the machine. Their times are given below.

.. table:: Time of each part

   ================================================  ===========
   Part                                              Time
   ================================================  ===========
   Partition views, six constraint sessions          10 min 45 s
   Top views, six constraint sessions at one thread  7 min 53 s
   Partition check, six sessions                     7 min 46 s
   Top check, six sessions                           2 min 30 s
   Faulty case of the top                            23 s
   ================================================  ===========

A second run of the partition's views took 2.4 s and rewrote nothing.
Each level's views were made by ``make LEVEL=... handoff_views`` with the
copied final products marked old (``-o``), since the build folder holds no
earlier stage, and the clock latency table was copied from release 1.0's
hand-off, as the layout is the same.

6. Not checked
==============

The whole ``make handoff`` was not run, for the reason above, and the top
was not handed over from an ECO's database, which was only traced with
``make -n``. The faulty case needs a sign-off run, so the test command does
not run it.

The clock latency table, the flat timing check and the partition's Liberty
views still time the partition on the layout tool's extraction, which moves
its endpoint slacks at SS by up to 36 ps against sign-off's, so none of them
rests on the wires that the views now hand over. The flat sessions of the
func mode were run once more, in 18 minutes at one thread each, with every
partition instance on sign-off's SPEF instead. Every line still passed, and
the main figures are given below, in ps. The rules, the table and the
partition's Liberty views were left as they are.

.. table:: Flat timing on the partition's two extractions

   ==================================  =============  ==========  =====
   Figure                              Layout tool's  Sign-off's  Limit
   ==================================  =============  ==========  =====
   Setup at SS                         +4.6           +3.1        0
   Hold at SS                          +32.0          +31.0       0
   Hold at FF                          +11.7          +11.7       0
   Latest insertion at SS              517.8          520.3       646
   Skew over the block at SS           59.6           62.0        120
   Skew over the block at FF           35.5           40.9        120
   Skew inside a partition at SS       32.2           33.6        60
   SRAM lead on the flops' mean at SS  8.6            6.9         10
   ==================================  =============  ==========  =====
