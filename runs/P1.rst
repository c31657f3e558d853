.. ============================================================================
.. P1.rst
.. First placement of the partition
.. ============================================================================

=====================================
P1, partition, first placement
=====================================

1 Result
========

The first synthesis of the partition RTL at MF_LANES = 2 gave 24,153 cells
(6,725 registers, 3,909 um2) with LVT and RVT cells. The floorplan sized the
core from that area and from the growth of the scan swap (490 um2) at 58%,
which gave 254 rows of 2,049 sites (110.6 x 68.6 um). All 6,715 flip-flops
without an asynchronous reset were swapped and stitched into eight chains of
839 or 840, with two lockup latches. The ten reset synchronizer flip-flops
stayed off the chains.

::

    Note: [FLOW-040] 24153 cells, 6725 of them registers, area 3909.3; the clock of 889 ps is missed by 3 ps
    [INFO GPL-1019] Final overflow: 0.0986
    worst slack max 16.34
    [INFO DPL-0009] Utilization: 60.1%

Placed timing at SS in mode ``func`` had no negative slack.

2 Lane count
============

The partition was synthesized at every lane count to choose MF_LANES. The
counts are given in the following table.

==========  =======  =========  ==========  ========================
MF_LANES    Cells    Registers  Area (um2)  Worst slack, synthesis
==========  =======  =========  ==========  ========================
1           21,054   6,542      3,522       -55.8 ps
2           24,153   6,725      3,909       -75.8 ps
3           27,490   7,050      4,400       -62.4 ps
==========  =======  =========  ==========  ========================

Two lanes come nearest the planned 24,000 cells, so MF_LANES stays 2.

3 Findings
==========

The worst path at synthesis ran from part_id[0] into the ring node. part_id is
a strap that the top ties, so its paths were made false in P2, with a static
entry in the sign-off crossings.

The scan stitch was first brought up on a throw-away netlist. There a chain
ran from the ring tree straight into the ingress tree through a lockup latch,
and the latch's path to the next SI pin was timed between ring_clk and rx_clk,
which no exception covers (-150.6 ps). The stitch now puts the core tree
between the other trees, so every lockup latch joins core_clk to one other
clock, a pair that the crossing bounds already cover.

4 Not checked
=============

Hold was not repaired and its figure was not kept. The partition was not
routed.
