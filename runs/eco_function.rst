.. ============================================================================
.. eco_function.rst  Function checks of the release 1.1 decoder ECO
.. ============================================================================

===================================================
ECO function run: a BUSY write keeps its low half
===================================================

1. Cause
========

From release 1.1 a ``CFG_WRITE`` answered ``BUSY`` keeps the low half that
``CFG_DATA`` loaded, so the refused write can be repeated with its
``CFG_WRITE`` beat alone (the interface specification, section 7.2). The
RTL change is the decoder hunk of ``eco/decoder_busy_keeps_low_half.patch``.
Release 1.0's RTL, model and bench stay as they are, and make applies the
patches in ``eco/`` to a copy in ``build/eco/source``.

2. Changes
==========

The interface specification states the rule in section 7.2, gives the low
half after each beat in the decoder outcome table, and compares the two
releases in a second table. Section 8 adds that a reset clears the low half.

``eco/decoder_busy_keeps_low_half_model.patch`` adds a decoder outcome model
to the reference model. It gives the status of every configuration beat and
the word that a taken write broadcasts, with the credit and quiet-period
conditions stated by the caller. The self-test runs eleven beat sequences
against the outcomes of the specification and replays every case's config
entries through the decoder. A decoder that consumes the low half on
``BUSY`` must be reported, and ``--inject-fault decoder`` makes the whole
self-test fail with it.

``eco/decoder_busy_keeps_low_half_bench.patch`` changes the top's bench. Its
decoder keeps the low half after ``BUSY``, and a failed response of a named
check is always printed as ``check NAME``. The new run ``retry`` holds five
checks, each of which sends ``CFG_WRITE`` beats alone after ``BUSY``. The
``workload`` run keeps its first window and its figures, and adds a second
window of 3,000 cycles at line rate in which refused writes are repeated by
one beat. The checks are listed below.

.. table:: Checks of the ECO's bench

   ======================  ==========  ===========================================================================
   Check                   Run         Sequence
   ======================  ==========  ===========================================================================
   ``kept low half``       retry       Four writes take every credit, a packet is ``BUSY``, its beat alone is
                                       ``BUSY`` again, then taken, and reads back whole; a further beat alone is
                                       ``REJECTED``
   ``new low half``        retry       ``BUSY``, then ``CFG_DATA`` and ``CFG_WRITE`` taken with the new low half;
                                       again with the ``CFG_WRITE`` ``BUSY`` and then taken by its beat alone
   ``rejected consumes``   retry       ``BUSY``, beat alone ``BUSY``, a missing address ``REJECTED`` while no credit
                                       is left, then the beat alone ``REJECTED`` once credits are back, the word
                                       unchanged
   ``map write retry``     retry       Map write ``BUSY`` after a ``CFG_READ``, beat alone ``BUSY`` on the 36th cycle
                                       after the read and taken on the 37th; then ``BUSY`` with a credit out and
                                       taken by its beat alone
   ``reset clears``        retry       ``BUSY``, beat alone ``BUSY``, a reset of two cycles, then the beat alone
                                       ``REJECTED`` in the first cycle after the reset
   ``workload retry``      workload    Line rate on every pipe, every sixth write a map write after a read, one
                                       pipe at full load for 200 cycles; each refused write repeated by its beat
                                       alone; every pipe at 1,190 Mpps or more, no write lost, every word read back
   ======================  ==========  ===========================================================================

``designs/carlow_lpm_eco.json`` lists twelve runs, the ten of release 1.0
and ``retry`` with seeds 1 and 2. In these runs it named the patched copy's
RTL, bench, model and case files. On merging, it took the unchanged RTL and
bench files from the checkout and the decoder, the top's bench, the model
and the case files from the copy, so that the partition's sign-off run and
the ECO's read the same partition RTL, and the function checks were run
again on it in the ECO's sign-off (top run 19). ``eco_sources`` now copies
``tests/cases`` too, which the patched bench and model read from the copy.
A first ``signoff/carlow_lpm_eco.toml`` held the function checks' settings
and gave way to the ECO's whole sign-off configuration. ``eco/eco.mk`` gains ``eco_sim``,
``eco_function_bad``, ``eco_model`` and ``eco_model_bad``, and
``tests/ci.mk`` the part ``ci-function-eco``.

3. Commands
===========

The runs were made at four cores with the patches of commit 298cff3 and
the make targets of commit 3c8ebdc::

   make eco_sim
   make eco_function_bad
   make eco_model eco_model_bad
   signoff run signoff/carlow_lpm_eco.toml --only design,bench,coverage,mutants --out build/signoff/eco_function -j 4
   make ci-function-eco FUNCTION_ECO_CORES=4
   make LEVEL=carlow_lpm sim
   python3 -m model check

The last two show that release 1.0's bench and model still pass unchanged.

4. Results
==========

Every run of ``eco_sim`` on the patched RTL ended with ``BENCH PASS``, as
listed below with the edges of each.

.. table:: Runs of the patched bench on the patched RTL

   ==========================  ======  ======  ==========
   Run                         Edges   Errors  Result
   ==========================  ======  ======  ==========
   ``basic``                   12,736  0       BENCH PASS
   ``review``, seeds 1 and 2   10,733  0       BENCH PASS
   \                           10,729  0       BENCH PASS
   ``mapchange``, seeds 1, 2   4,384   0       BENCH PASS
   \                           3,530   0       BENCH PASS
   ``reset``, seeds 1 and 2    2,400   0       BENCH PASS
   \                           2,360   0       BENCH PASS
   ``fullload``                3,722   0       BENCH PASS
   ``workload``                9,310   0       BENCH PASS
   ``banks``                   11,154  0       BENCH PASS
   ``retry``, seeds 1 and 2    2,286   0       BENCH PASS
   \                           2,244   0       BENCH PASS
   ==========================  ======  ======  ==========

The workload run printed its release 1.0 figures unchanged and the figures
of its second window::

   FIGURE lookup_mpps 9522.7
   FIGURE min_pipe_mpps 1190.3
   FIGURE refused_writes 0
   FIGURE retry_lookup_mpps 9537.0
   FIGURE retry_min_pipe_mpps 1190.3
   FIGURE retry_refused_writes 119
   FIGURE retry_repeats 119
   FIGURE retry_lost_writes 0

Of the 119 refusals, 96 were map writes and 23 result writes on the pipe at
full load, counted in a copy of the bench that printed each refusal.

``eco_function_bad`` ran each of the three runs on release 1.0's RTL with
the patched bench. Each failed, and printed the line of every check that it
holds. The first line of each check, from seed 1 and the workload run, is
given below, shortened after the response's status::

   ERROR 1010.88 ns, edge 1404: check kept low half: pipe 0 request CFG_WRITE tag 22aa table 1 address 3e4 ... expected ... BUSY ..., got ... REJECTED
   ERROR 1185.84 ns, edge 1647: check new low half: pipe 0 request CFG_WRITE tag 2b1d table 1 address 3e2 ... expected ... OK ..., got ... REJECTED
   ERROR 1231.92 ns, edge 1711: check rejected consumes: pipe 0 request CFG_WRITE tag 2d72 table 1 address 3e1 ... expected ... BUSY ..., got ... REJECTED
   ERROR 1319.76 ns, edge 1833: check map write retry: pipe 0 request CFG_WRITE tag 31b0 table 2 address 000 ... expected ... BUSY ..., got ... REJECTED
   ERROR 1442.16 ns, edge 2003: check reset clears: pipe 0 request CFG_WRITE tag 37dd table 1 address 3e3 ... expected ... BUSY ..., got ... REJECTED
   ERROR 4333.68 ns, edge 6019: check workload retry: pipe 0 request CFG_WRITE tag 0ffd table 2 address 000 ... expected ... BUSY ..., got ... REJECTED

Both ``retry`` runs ended with 17 errors. In the workload run on release
1.0, 25 writes were lost and 144 refused, against none and 119 on the
patched RTL.

Four further mutants of the two changed decoder lines were made by hand
and run on the three runs, as listed below. Release 1.0's decoder is the
change stuck at 0.

.. table:: Hand mutants of the decoder change

   ======================================================  ================  ======================================
   Mutant                                                  ``retry``, 1, 2   ``workload``
   ======================================================  ================  ======================================
   Kept on ``BUSY`` without the ``REJECTED`` term          caught            passed
   Kept on every ``CFG_WRITE``                             caught            passed
   Cleared in any cycle without a kept ``BUSY``            caught            caught
   Kept on a missing credit only, not on a map write       caught            caught
   ======================================================  ================  ======================================

The first was caught only by ``rejected consumes``, whose missing address
meets a full queue. The workload run sends no ``CFG_WRITE`` without its own
``CFG_DATA`` ahead of it, so the first two pass it.

The sign-off's function checks on the patched copy passed. The figures
are given below, beside those of release 1.0's sign-off.

.. table:: Sign-off function figures

   ==================================  ==========================  ==========================
   Figure                              Release 1.0                 ECO, patched copy
   ==================================  ==========================  ==========================
   Bench runs                          10                          12
   Bench runs simulated                7.8 s                       10.2 s
   Lines covered                       386 of 386                  386 of 386
   Branches covered                    156 of 156                  156 of 156
   Mutants over all modules            27 of 30                    27 of 30
   Mutants in control logic            17 of 20                    17 of 20
   ``bench_min_pipe_mpps``             1,190.3                     1,190.3
   ``bench_refused_writes``            0                           0
   ``bench_retry_min_pipe_mpps``       none                        1,190.3
   ``bench_retry_lost_writes``         none                        0
   Bench, coverage, mutants checks     246, 238, 1,226 s, 14 jobs  294, 297, 1,492 s, 4 jobs
   ==================================  ==========================  ==========================

The survivors are those of release 1.0, mutants 3, 25, 27, 94, 103 and 109
(the plan's section 11.3 and ``mutants_2.rst``). The draw holds two mutants
of the decoder, both caught, and none on the changed lines.

``ci-function-eco`` passed in 329 s at four cores: 8 s for the design check,
281 s and 283 s for the bench and coverage checks side by side, and the rest
for the new checks on release 1.0's RTL and the model's self-test with its
faulty cases.

5. Not checked
==============

``signoff run --release`` refuses ``--only`` (``SIGNOFF ERROR: a release
runs every check: drop --only``), and no layout of the ECO was at hand, so
no release run was made. The top's configuration has no extra bench, so
every mutant of the run above was caught by the design's own bench, as a
release counts them.

The sign-off's draw has no mutant on the changed lines, which the hand
mutants above stand in for. The gate-level runs, the enable checks of the
quiet top and the rest of the sign-off were not run on the ECO. The part
``ci-function-eco`` ran alone at four cores, not at its six in a whole CI
run, and the ECO's mutants are left out of CI.

The steps of ``rejected consumes`` and ``reset clears`` that the checks are
named after give the same outcome on both releases, since a rejected write
and a reset consume the low half in both. On release 1.0 these checks fail
at their earlier beat alone after ``BUSY``. The first part of
``new low half``, a ``CFG_DATA`` and ``CFG_WRITE`` after ``BUSY``, passes on
release 1.0 too.
