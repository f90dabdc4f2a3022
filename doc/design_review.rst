.. ============================================================================
.. design_review.rst  Plan review findings and their coverage
.. ============================================================================

=========================
CARLOW-LPM design review
=========================

1. Scope
========

The plan was reviewed before design work from the requirements and the plan
alone. Each finding below is a concrete case worked through the plan that
showed a fault. Findings R1 to R13 come from the first review and C1 to C3 from
a second reading of the plan. Every fix is now part of the specification.

2. Findings
===========

The findings are listed below with their severity, the fix taken into the
specification and the test or run that covers them. Bench runs are named by
their ``+test`` argument.

.. table:: Review findings

   ===  ====================================================================  ========  =========================================================================  ===================================
   No.  Failing case                                                          Severity  Fix                                                                        Covered by
   ===  ====================================================================  ========  =========================================================================  ===================================
   R1   The kit's SRAM model ORs each write into an unknown array, so a       high      Simulation uses the project's own macro model, in which a write replaces   bench ``review``
        rewrite of next hop 0x0012 to 0x0005 reads back 0x0017                          the word and a read with the enable low is unknown
   R2   With pipe 0 at line rate its partition never sees an idle slot, so    high      A token rides any slot without a lookup or an executed read, and in        bench ``workload``
        no write drains and every later write is busy                                   partition 0 the ``CFG_WRITE`` beat's own slot
   R3   A write to an unowned bank or a missing address never completes and   high      Unowned banks are written and read in stage 0's access cycle, and          bench ``review``
        locks the queue until reset                                                     missing addresses are rejected by the decoder
   R4   A ``CFG_READ`` on the cycle after a ``CFG_WRITE`` returns the old     medium    Pipe 0's writes ride their own slot, and the bound for other pipes is      bench ``review``
        word although the write was taken                                               stated in the interface specification
   R5   One write slot busy for about 46 cycles makes a full table load take  medium    Two-beat packets and a four-entry queue per partition with credits         bench ``workload`` (refused writes)
        about 190,000 cycles
   R6   A map change between the ownership check and the access leaves a      high      Bank address and enable follow the stages' requests, so one sample of      bench ``mapchange``, RTL assertions
        bank unread or driven by two stages                                             the map serves both; a map write takes effect in one cycle
   R7   Reset registers of unequal depth lose requests in the first cycles    medium    Equal-depth registered reset, stated edges and minimum low time,           bench ``reset``
        and clear requests that the spine already took                                  queued writes dropped
   R8   A write with only one half loaded writes 64 ones that even parity     medium    ``CFG_WRITE`` without ``CFG_DATA`` rejected, odd parity, carry-out gives   bench ``review``
        accepts, and a carry wraps to an unrelated entry                                ``TABLE_ERROR``
   R9   The child-address cycle needs about 700 to 750 ps built plainly       high      Child-base add merged into the popcount tree, internal match deferred one  placed timing at SS, ``runs/``
                                                                                        cycle, SLVT allowed on the cone
   R10  The logic band is too small and the pins lie over macros              high      16 um channels and a 22 um central column under the pins                   placement density and utilization
   R11  The return crossbar takes most horizontal tracks at the middle cut    medium    Half selected at the bank, twelve 64-bit buses into each stage's mux       global-route overflow
   R12  Early SRAM clocks break the 60 ps skew limit                          medium    SRAM clock pins balanced with the flops, at most 10 ps ahead               clock report
   R13  The read-cycle budget understated the far route and the mux           low       Budget restated at 580 ps                                                  placed timing at SS
   C1   A map write strands queued writes and a ``CFG_READ`` in flight whose  high      A map write is busy while any credit is out or within 36 cycles of a       bench ``review``
        bank changes owner, and leaks their credits                                     taken ``CFG_READ``
   C2   Writes that finish together or out of order return one credit for     high      Entries are marked complete and retire in queue order, one a cycle,        bench ``review``
        two and overwrite a queue entry that is still waiting                           each with one credit
   C3   Partition 0's token reaches the SRAM one cycle before its write       high      A second spine request register for every pipe, so the entry is loaded     bench ``review``
        data reaches the queue                                                          on the edge its slot enters; latency 37 cycles
   ===  ====================================================================  ========  =========================================================================  ===================================

3. Release 1.0 review
=====================

Release 1.0 was reviewed after its sign-off, by a second run of its
``make signoff`` from a clean checkout and a reading of its records and
notes. Its findings F1 to F9 are listed below, each with the fix in release
1.1 and the run or test that covers it. Run records are named by their file
in ``runs/``.

.. table:: Release 1.0 review findings

   ===  ==========================================================  ==========================================================  ============================================
   No.  Finding                                                     Fix                                                         Covered by
   ===  ==========================================================  ==========================================================  ============================================
   F1   The README named a tag of release 1.0 that the repository   Releases are named by their commits, and no tag is claimed  README, section 1
        does not hold
   F2   The exit status of release 1.0's ``make signoff`` was lost  ``make signoff_log`` keeps the log with times and writes    top runs 17 and 19
        in the pipe that added times to its log                     the exit status with the commit, start and end into
                                                                    ``make_signoff.status``
   F3   The top's hand-off SDC took another register of reference   Each corner's constraints are written in a session of that  ``check_handoff_timing``, top runs 18 and 19
        than sign-off                                               corner alone on the final DEF
   F4   The partition's hand-off SPEF came from the flow's          The views carry the parasitics of each corner that          ``check_handoff_timing``, top runs 18 and 19
        extractor, not from the extraction that sign-off timed      sign-off extracted and timed
   F5   A make with another ``BUILD_DIR`` rebuilt from the          The content stamps write paths in the build folder as       dry run on a copy under another name, top
        floorplan                                                   ``build/``                                                  run 17
   F6   A driver shared by both partitions of a column could take   The top's ECO sizes each driver once a round. 503 drivers   ``make partition_drivers`` and a replay of
        two sizes in one round of the top's ECO                     are shared, and release 1.0's result is unchanged           the ECO, top run 17
   F7   The model budget check left out the top's clock transition  The partition's mean arrival is counted with each copy's    ``check_model_budgets``, top runs 17 and 19
        at ``clk``                                                  clock transition
   F8   ``make -n signoff`` ran the sign-off command                Each sign-off run has a recipe line without make            ``make -n signoff`` under strace, top run 17
   F9   The integration notes gave run 12's DRC marker count for    Every figure of the notes comes from the release run that   integration notes, top run 19
        the top                                                     they name
   ===  ==========================================================  ==========================================================  ============================================
