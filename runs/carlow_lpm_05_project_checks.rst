.. ============================================================================
.. carlow_lpm_05_project_checks.rst  First runs of the project checks
.. ============================================================================

===========================================
Top run 5: project checks on both levels
===========================================

The project checks of ``scripts/checks.mk`` were run on the build of 23
December, the partition's final views and the top's placed views. The top
has no final netlist yet, so its checks read ``6_detail_place`` with
``CHECK_STAGE=6_detail_place``. At the top the scan and reset benches run the
top's netlist with the partition's final netlist in each of its eight
blocks, so every one of the 140 chains is shifted from its ``scan_in`` port
to its ``scan_out`` port.

The scan bench was first built in Verilator with the kit's cell models.
Every chain of the partition failed, with about half of its 64 bits wrong.
A bench of two kit scan flops in a row showed the cause, as the second flop
took the first one's new value on the same edge. Verilator evaluates the
kit's flop primitive within the edge. The benches therefore run in the
four-state simulator, which shifted the same netlist correctly.

The flow's cell report counts as hold cells only the instances named
``hold_N``, which its hold repair renames. The router's setup repair also
inserts hold buffers, named ``holdN``, and 86 of them stand in the final
partition. The share check counts both.

.. table:: Before and after

   ==========================================  ======================  =====================
   Item                                        Before                  After
   ==========================================  ======================  =====================
   Partition chains passing the shift, 16      0, in Verilator         16, four-state
   Partition hold cells                        1,629, flow report      1,715, share check
   Partition hold share of cell area           2.80%, flow report      2.95%, share check
   ==========================================  ======================  =====================

The results are listed below. Times are wall times on two threads.

.. table:: Results of the checks

   =================  ==============  ===============================================================  ======  ======
   Check              Level           Result                                                           Time    Status
   =================  ==============  ===============================================================  ======  ======
   ``check_scan``     lpm_partition   16 chains of 278 and 279 flops, 64 bits each, none wrong          2 s     PASS
   ``check_scan``     carlow_lpm      140 chains, 12 of the top's own (250 and 251 flops), none wrong   3 s     PASS
   ``check_reset``    lpm_partition   ``rsp[95]`` and ``cfg_done`` known and low for 48 cycles          2 s     PASS
   ``check_reset``    carlow_lpm      eight ``rsp`` valid bits known and low for 48 cycles              3 s     PASS
   ``check_shares``   lpm_partition   hold 2.95%, SLVT 24.1%, utilization at placement 61.7%           6 s     PASS
   ``check_shares``   carlow_lpm      hold 0.00%, SLVT 6.9% (placed, no hold repair yet)               1 s     PASS
   ``check_ir``       both            no sign-off report of either level in this build                 0 s     FAIL
   =================  ==============  ===============================================================  ======  ======

The log lines of the partition's share check follow::

   PASS  hold         2.95% of the standard-cell area in 1715 hold cells, 134.4 um2 (target under 7%)
   PASS  slvt         24.1% of the standard cells, 8091 of 33526 (target at most 28%)
   PASS  utilization  61.7% of the core, cells, taps and macros, 26976 of 43717 um2 (target 62% +- 2)

Every check failed on its faulty input, as listed below. ``make checks_bad``
runs all six cases in about ten seconds.

.. table:: Faulty inputs

   ====================================================  ================================================================
   Case                                                  Failure
   ====================================================  ================================================================
   ``check_scan/open_enable.edit``, SE of one flop low   chain 15, 51 of 64 bits wrong
   ``check_scan/short_chain.edit``, one row dropped      chain 15, 277 flops in the file and 278 traced, 31 bits wrong
   ``check_reset/lost_reset.edit``, D from its own QN    ``rsp[95]`` unknown in all 48 cycles
   ``check_shares/bad_partition.def``                    hold 13.51%, SLVT 60.0%, utilization 19.5%
   ``check_ir/over_budget_*.json``                       partition 1.25% and sum 3.15%
   ``check_ir/missing_figure_top.json``                  no ``ir_drop_pct`` at the top, sum not formed
   ====================================================  ================================================================

The IR split stays unchecked until a whole sign-off run of each level leaves
its report. The reset check drives every request input low, so it does not
show the outputs under traffic or after a reset in mid-traffic. The top's
figures are those of its placed netlist, before the clock tree and hold
repair.
