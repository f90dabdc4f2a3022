.. ============================================================================
.. carlow_lpm_10_static_drop.rst  Static drop of the top from its bumps
.. ============================================================================

==================================================
Top run 10: static drop of the top from its bumps
==================================================

The whole sign-off of top run 8 read 6.45% of static drop on VDD and 6.43%
on VSS against the top's share of 2% (the plan, section 8), with every M9
pin shape of the top as an ideal source. The worst nodes were the middles
of partitions 2, 3, 6 and 7.

1. Causes
=========

The drop analysis draws a hardened block's current at the middle of each
of its supply pin shapes. Each of the partition's M6 supply straps was one
shape, so each partition's 128.6 mW entered the top's grid at its middle
column alone. Where no M7 strap of the net crosses that column (partitions
2, 3, 6 and 7), the current ran up to 5.4 um along the 0.288 um M6 strap.
Partitions 4 and 5, whose middle lies under a VDD strap, read 3.8% on VDD.
A trial with each strap written as one shape per feeding M5 strap read
1.98% on both rails, and one without the partitions' power read 1.33%.

The plan feeds the top at bumps on M9, not over the whole M9 straps. With
the flow's bumps as sources, the drop read 13.3% on VDD and 14.9% on VSS.
Each bump stood half way between two M8 straps of its net, so its current
ran up to 24 um along a thin M9 strap before it met the mesh.

The rest of the drop lay in the port strips and the spine, where the top's
registers and the clock trunk's buffers sit up to 10 um from the nearest
M8 strap of a net.

2. Fixes
========

The partition's abstract writes each M6 supply strap as one shape for each
M5 strap of its net that feeds it, cut half way between the feeds. The
shapes abut and their union is the strap (``flow/scripts/abstract.tcl``).
At about 500 of 3,116 M6 to M7 crossings a cut falls under an M7 strap, and
the via array there covers one shape, 4 by 5 or 4 by 6 cuts instead of 4
by 7.

Each bump now stands on a crossing of an M9 and a mesh M8 strap of its net,
253 bumps a net, and an M8 pair runs along the middle of each port strip
and of the spine (``flow/carlow_lpm/pdn.tcl``). The sign-off configuration
takes the bumps as its sources from ``signoff/carlow_lpm.bumps.toml``,
which the grid stage writes and ``make bumps`` copies. CI fails when the
copy is not the build's (``make check_bumps``, with a moved bump in
``tests/cases/check_bumps`` that must fail).

3. Results
==========

The top was rebuilt from its grid to the final stage and GDS on the
partition of commit 66acb25 with the segmented abstract, and
``signoff run --only ir`` was run on it (``topir_ir1``)::

   pass drop/VDD: 1.6991 % (at most 2), 11.9 mV at north_strip_1__02318_246 (189.27, 436.86)
   pass drop/VSS: 1.6689 % (at most 2), 11.7 mV at clock_north_crossing_1 (345.978, 220.59)
   note: static, with ideal supplies: VDD at the 759 points of power.sources; VSS at the 759 points of power.sources

The figures before and after are listed below.

.. table:: Static drop of the top

   =====================================  ===============  ===============
   Build                                  VDD              VSS
   =====================================  ===============  ===============
   Run 8, M9 pins as sources              6.45%            6.43%
   Run 8, bumps between the M8 straps     13.29%           14.86%
   This run, bumps on the crossings       1.70%            1.67%
   =====================================  ===============  ===============

The flow of this build read +5.9 ps of setup at SS, +13.4 ps of hold at FF
and no router violation. The timing changes of top run 9 were made on a
separate build, and the two have not yet been built together. DRC, LVS and
the rest of the whole sign-off were not run on this build. The partition's
own drop is judged in its own run, from its M6 pins.
