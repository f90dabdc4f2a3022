.. ============================================================================
.. README.rst  Table of the deciding runs
.. ============================================================================

===================
CARLOW-LPM runs
===================

Each run that decided something has a record in this folder, named after its
level and number. The table below gives the figures of each. Slacks are in
ps at SS for setup and at FF for hold, with ideal clocks before the clock
tree. Hold is not repaired before the clock tree, so its figure is only a
reading. Overflow counts the gcell edges short of tracks in a trial global
route of the placed database, which the placement flow itself does not run.
Runs that reach the final stage give slacks on extracted wires, overflow as
the gcell edges still short of free tracks after the global route stage's
repair, and DRC as the detailed router's violations.
Area is the standard-cell area without taps and macros, and cells are the
standard cells without taps. Utilization counts cells, taps and macros over
the core. The first run was made on the flow before its commit, which
the table names. The final row of top run 3 is a scratch build on the routed
partition's views, and every other row of the top rests on its placed views.
The flat row times the top and its eight partitions as one design, on the
final netlists and SPEFs of both levels. The RTL bench row records the
sign-off's bench, coverage and mutant checks on the RTL, with no layout, and
the ECO's row those checks on the patched copy of the release 1.1 decoder
change. The ci row changes the test command alone and has no layout figures,
and the make row the make rules and the project's checks on the build of
release 1.0. The hand-off row times the hand-off views of release 1.0's
layout, which give sign-off's slacks. The final row of top run 19 is the
functional change of release 1.1 on release 1.0's routed top.

.. table:: Runs

   =========================================  ============  ======  =======  =====  ========  =======  =====  ======  ===========  =======
   Record                                     Stage         WNS     TNS      Hold   Overflow  DRC      Area   Cells   Utilization  Commit
   =========================================  ============  ======  =======  =====  ========  =======  =====  ======  ===========  =======
   ``lpm_partition_01_channels.rst``          detail_place  +23.0   0        +15.3  not run   not run  4,301  30,601  61.9%        51b01fa
   ``lpm_partition_02_routability.rst``       detail_place  +36.3   0        +4.0   47,484    not run  4,305  30,517  61.7%        0ae961b
   ``lpm_partition_02_routability.rst``       detail_place  +18.2   0        +7.5   15,387    not run  4,297  30,740  61.7%        32bffeb
   ``lpm_partition_04_backend.rst``           final         -576.9  -55,053  -39.4  47        16,405   4,590  33,662  62.4%        f7bfa91
   ``lpm_partition_04_backend.rst``           final         -589.7  -44,805  +0.6   40        18,310   4,586  33,522  62.4%        7b8cf31
   ``lpm_partition_05_signoff.rst``           final         -434.7  -33,844  -64.9  516       13,229   4,553  33,526  62.3%        b6f1478
   ``lpm_partition_06_clean_route.rst``       final         -85.2   -2,452   +2.8   0         0        5,276  35,852  63.9%        fe7e043
   ``lpm_partition_07_signoff.rst``           final         -30.3   -415     +8.6   0         0        5,411  38,016  64.2%        80c0f94
   ``lpm_partition_07_signoff.rst``           final         -42.6   -1,222   +13.5  0         0        5,425  38,643  64.3%        203a99a
   ``lpm_partition_08_config_broadcast.rst``  final         -14.7   -114     +12.3  0         0        5,495  38,517  64.4%        d6a685c
   ``lpm_partition_08_config_broadcast.rst``  final         -0.6    -1       +11.7  0         0        5,329  36,496  63.9%        22b5764
   ``lpm_partition_08_config_broadcast.rst``  final         +3.3    0        +12.3  0         0        5,271  36,496  63.8%        060af88
   ``lpm_partition_09_via_spacing.rst``       final         -47.7   -875     +11.9  0         0        5,465  39,277  64.3%        8009fab
   ``lpm_partition_10_band_rows.rst``         final         -39.7   -1,400   +11.7  0         0        5,421  38,127  64.2%        d459a95
   ``lpm_partition_10_band_rows.rst``         final         -47.8   -872     +11.9  0         0        5,465  39,277  64.3%        ef9d785
   ``lpm_partition_11_signoff.rst``           sign-off      +3.0    0        +12.2  0         0        5,271  36,496  63.8%        66acb25
   ``lpm_partition_12_static_drop.rst``       final         +9.0    0        -1.9   0         0        -      35,918  -            bcb1e27
   ``lpm_partition_13_sram_lead.rst``         final         +3.2    0        +11.8  0         -        -      37,247  -            857dc01
   ``lpm_partition_14_combined.rst``          final         +4.4    0        +12.9  0         0        5,184  35,419  63.6%        2e789d8
   ``lpm_partition_15_signoff.rst``           sign-off      +2.5    0        +8.4   0         0        5,184  35,419  63.6%        3ac1013
   ``carlow_lpm_01_port_paths.rst``           detail_place  -823.3  -71,693  +8.4   not run   not run  2,311  17,243  87.7%        89b1c1e
   ``carlow_lpm_02_strip_registers.rst``      detail_place  +21.9   0        +9.8   0         not run  2,139  13,498  87.7%        b318c26
   ``carlow_lpm_03_clock_tree.rst``           clock_tree    -31.8   -1,382   +10.1  not run   not run  2,403  16,244  87.8%        49014f3
   ``carlow_lpm_03_clock_tree.rst``           clock_tree    -29.4   -734     +0.9   not run   not run  2,325  15,265  87.7%        b3f9322
   ``carlow_lpm_03_clock_tree.rst``           final         -171.6  -7,308   +4.9   0         0        2,515  17,242  87.8%        6d5ac18
   ``carlow_lpm_04_routed.rst``               final         -151.4  -6,519   -0.2   0         0        2,488  17,313  87.8%        b3f9322
   ``carlow_lpm_04_routed.rst``               final         -22.9   -263     +0.5   0         0        2,436  16,315  87.8%        0e6de51
   ``carlow_lpm_04_routed.rst``               final         -16.6   -56      +0.9   0         0        2,443  16,439  87.8%        6317543
   ``carlow_lpm_04_routed.rst``               final         -7.6    -31      +15.8  0         0        2,543  18,368  87.8%        203a99a
   ``lpm_partition_10_band_rows.rst``         final         -11.7   -17      +11.0  0         0        2,494  17,588  87.8%        ef9d785
   ``carlow_lpm_06_signoff_items.rst``        final         -0.9    -2       +14.4  0         0        2,503  17,579  87.8%        d459a95
   ``carlow_lpm_06_signoff_items.rst``        final         -3.9    -5       +13.1  0         0        2,662  17,665  87.8%        ad8c9b0
   ``carlow_lpm_06_signoff_items.rst``        final         +0.3    0        +13.0  0         0        2,669  17,551  87.8%        2b853d3
   ``carlow_lpm_06_signoff_items.rst``        final         -5.1    -7       +7.7   0         0        2,650  17,196  87.8%        f17efde
   ``carlow_lpm_08_signoff.rst``              sign-off      -12.7   -38.8    +13.3  0         0        2,670  17,435  87.8%        6061e64
   ``carlow_lpm_09_timing_closure.rst``       sign-off      +4.9    0        +10.7  0         0        -      -       -            4270c89
   ``carlow_lpm_10_static_drop.rst``          final         +5.9    -        +13.4  0         0        -      -       -            3e6611b
   ``carlow_lpm_12_signoff.rst``              final         +2.7    0        +6.7   5         0        2,658  17,225  87.8%        72e8a3c
   ``carlow_lpm_12_signoff.rst``              sign-off      +2.8    0        +6.7   5         0        2,658  17,225  87.8%        f14c33d
   ``carlow_lpm_13_port_skew.rst``            final         -6.7    -23.5    +8.2   -         0        2,663  17,391  87.8%        b7d5db6
   ``carlow_lpm_13_port_skew.rst``            final         -5.1    -12.2    +3.9   -         0        2,670  17,454  87.8%        b7d5db6
   ``carlow_lpm_13_port_skew.rst``            final         +7.0    0        +11.7  4         0        2,662  17,288  87.8%        d65afea
   ``carlow_lpm_14_make_signoff.rst``         sign-off      +8.0    0        +11.7  4         0        2,662  17,288  87.8%        d65afea
   ``carlow_lpm_15_model_budgets.rst``        final         +7.0    0        +11.7  -         0        -      -       -            c0ba538
   ``carlow_lpm_16_release.rst``              sign-off      +8.0    0        +11.7  -         0        2,662  17,288  87.8%        c0ba538
   ``carlow_lpm_18_handoff_timing.rst``       hand-off      +8.0    0        +11.7  -         -        -      -       -            66403a9
   ``carlow_lpm_19_release_1_1.rst``          final         +7.0    0        +11.7  -         0        2,665  17,315  87.8%        08f3248
   ``carlow_lpm_19_release_1_1.rst``          sign-off      +8.0    0        +11.7  -         0        2,665  17,315  87.8%        08f3248
   ``carlow_lpm_07_flat_timing.rst``          flat          -32.4   -3,314   +1.9   -         -        -      -       -            f736b85
   ``carlow_lpm_07_flat_timing.rst``          flat          -13.2   -176.9   +12.3  -         -        -      -       -            697d413
   ``carlow_lpm_12_signoff.rst``              flat          +2.9    0        +6.7   -         -        -      -       -            72e8a3c
   ``carlow_lpm_14_make_signoff.rst``         flat          +4.6    0        +11.7  -         -        -      -       -            d65afea
   ``carlow_lpm_16_release.rst``              flat          +4.6    0        +11.7  -         -        -      -       -            c0ba538
   ``carlow_lpm_19_release_1_1.rst``          flat          +4.6    0        +11.7  -         -        -      -       -            08f3248
   ``mutants_2.rst``                          RTL bench     -       -        -      -         -        -      -       -            f9eb1ee
   ``mutants_3.rst``                          RTL bench     -       -        -      -         -        -      -       -            71dda29
   ``eco_function.rst``                       RTL bench     -       -        -      -         -        -      -       -            298cff3
   ``ci_time.rst``                            ci            -       -        -      -         -        -      -       -            7c34523
   ``carlow_lpm_17_make_checks.rst``          make          -       -        -      -         -        -      -       -            3efcbfa
   =========================================  ============  ======  =======  =====  ========  =======  =====  ======  ===========  =======
