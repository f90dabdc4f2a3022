.. ============================================================================
.. carlow_lpm_01_port_paths.rst  Placed top missing on its port paths
.. ============================================================================

===========================================
Top run 1: port paths across the partitions
===========================================

The top was placed at commit 89b1c1e on the partition's placed views
(``make LEVEL=carlow_lpm place ABSTRACT_STAGE=6_detail_place``, four
threads). It ended at -823 ps, with 870 endpoints failing. The worst
groups of failing paths are given below.

.. table:: Failing path groups at commit 89b1c1e

   ==================================================  =========  =======
   Paths                                               Endpoints  WNS, ps
   ==================================================  =========  =======
   Request register to the next register's scan input  7          -823.3
   Partition ``scan_out`` to the block's ``scan_out``  128        -710.6
   Response register to ``rsp``                        373        -703.8
   Request register to the spine registers behind it   31         -613.3
   Broadcast register to the partitions' ``cfg_data``  2          -456.5
   ``req`` to the request register                     188        -286.0
   ==================================================  =========  =======

The worst response path shows the cause. Its register stood in the south
strip, its output inverter in the spine, and the port buffer in the south
strip again, so the path crossed the south partition twice, with two
repeaters that the legalizer had moved into the channel at x = 693 um::

   g_spine[7].u_spine_pipe.response_q[76]$_SDFF_PP0_/QN   132.9  (887.3   5.1)
   rebuffer2365/A                                         484.7  (693.2 203.8)
   _09178_/A                                              801.6  (889.6 206.6)
   output10967/A                                          999.8  (876.9   0.3)
   rsp[748]                                              1043.8
                                                         -703.8   slack (VIOLATED)

Three faults of the flow lay behind it. The floorplan put every cell of the
netlist into a spine region, but the scan swap makes each register anew,
and the new registers belonged to no region, so the placer put them in the
strips or the spine as their wires pulled. The legalizer keeps every cell
that belongs to no group out of all regions, so the repeaters that repair
set in the spine were moved to the strips and channels, up to 300 um off.
The estimates took the platform's average wire of 32 ohm/um, where a
vertical wire over a partition can only run on M7 at 12.5 ohm/um.

Even with those mended, the port paths cannot hold the registers in the
spine. A trial with the registers back in the spine, vertical wires at M7's
values and the groups dissolved before legalization ended at -63.9 ps, with
729 request paths and all 768 response paths failing::

   req[659] -> g_spine[6].u_spine_pipe.request_q[83]$_SDFF_PP0_/D   -63.9
   g_spine[2].u_spine_pipe.response_q[43]$_SDFF_PP0_/QN -> rsp[235] -32.7

A request port has 720 - 290 - 20 = 410 ps to its register, and a response
port 720 - 360 - 20 = 340 ps from its register, and a crossing of 200 to 230
um without repeaters takes most of either. The first request register of
each pipe and its response register were therefore moved into the strips
beside their pins (run 2).

Not checked in this run: the clock tree, routing and extracted timing. The
partition's views came from its placed database, because its routed
database does not yet route clean.
