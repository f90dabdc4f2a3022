.. ============================================================================
.. lpm_partition_05_signoff.rst  Sign-off timing of the first routed partition
.. ============================================================================

==============================================
Partition run 5: sign-off of the routed layout
==============================================

The flow of commit b6f1478 was run to the final stage and the GDS in the
project's own build folder, on the floorplan of commit 61507f6, and the
sign-off configuration was pointed at the final DEF and GDS. The global
route stage stopped with 30 gcell edges short of tracks after its repair,
as it must, and the run was repeated with ``ALLOW_CONGESTION=1`` to reach
a routed layout at all. Every figure below belongs to a floorplan that
does not route.

The clock tree met its limits at its own stage, with 16.8 ps of skew by the
tree builder's model and 17.5 ps at SS by the timer. After routing the
spread grew to 130.7 ps at SS and 101.3 ps at FF. The flops that arrive
late sit on leaf nets in the crowded central column and pin channels,
whose upper nets took detours in the global route's incremental pass. The
SRAMs stayed within 10 ps of the flops' mean at both corners::

   flops          slow     4449    206.1    224.5    336.8    130.7
   node banks     slow       12    214.8    219.8    229.7     14.8
   result macros  slow        4    217.1    227.6    235.6     18.5

``signoff run signoff/lpm_partition.toml --only slack,electrical,clocks``
took 6.6 minutes and failed in all three groups::

   FAIL  electrical   1 of 13 items passed, 213 s
   FAIL  slack        24 of 36 items passed, 213 s
   FAIL  clocks       7 of 10 items passed, 397 s
   figures: period_ns=0.72 setup_slack_ns=-0.43247 hold_slack_ns=-0.070374
   SIGNOFF FAIL lpm_partition (not signed off): 0 passed; failed: slack, clocks, electrical

The worst setup path is a result macro's read data on a detour, as in runs 2
and 4, and the worst hold path ends on the scan input of an input register
whose clock is 118 ps late (``port_skew``). The slew misses (264 pins at SS)
lie on wires that the router led round the congestion. The clock gates'
test pins, at 1.3 ns of slew in run 4, are no longer among them, and the
clock-pin slew now passes at every corner. Against run 4's trial sign-off
the figures compare as follows.

.. table:: Sign-off figures before and after the repairs of commits 7b8cf31 and b6f1478

   ==============================  ===============  ===============
   Item                            Run 4, f7bfa91   Run 5, b6f1478
   ==============================  ===============  ===============
   Setup at SS, ns                 -0.584           -0.432
   Hold, worst corner, ns          -0.053           -0.070
   Hold endpoints missed at FF     26               1
   Slew misses at SS               333              264
   Clock-pin slew misses at TT     10               0
   Port registers off the mean     8                19
   Router violations               16,405           13,229
   ==============================  ===============  ===============

An LVS run (``--only lvs``) on the same GDS held it to the database with no
missing cell, wire or via, every port labelled and every well tied, and
failed on 164 shorts and one open, which are the router's violations. The
final netlist, with its chains stitched, was proved equal to the RTL. DRC
of the GDS and the shift simulation of the chains were not run. The run is
to be repeated on the floorplan that the global route clears.
