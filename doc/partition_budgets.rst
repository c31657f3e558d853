.. ============================================================================
.. partition_budgets.rst
.. Port budgets of the hardened partition
.. ============================================================================

===========================
Partition port budgets
===========================

1 Boundary paths
================

Every core_clk port of ``dmp_part`` is registered at both ends, so each
boundary path is one register-to-register cycle that the top and the
partition share. The estimate read is the one path that starts at a macro: the
macro's clock-to-output, the top's 3:1 read mux (``dmp_est_mux``, whose select
is registered from est_ce) and the wire up to est_rdata, into the partition's
input register. Budgets count from the mean clock arrival at the registers of
each level (``at_mean_arrival``), and the top balances its registers and
macros to the partitions' flop arrival, so clock latency drops out of the
split.

A core_clk path has 889 ps less 26.7 ps of setup uncertainty, 862 ps in all.
The port delay is the top's share of that time, and the partition keeps the
rest. Both shares are timed at SS with 5% derates on cells and wires and 10%
on the typical-only macros.

2 Derivation
============

The top's share was measured on its placed layout: the four partitions 6 um
below the north edge, their estimate macros 8 um below them, ``dmp_sched`` and
``dmp_psum`` in the south strip, and ideal clocks. For an input the figure is
the latest arrival at any partition's pin. For an output it is the delay from
the partition's pin to the top's capturing register, with that register's
setup. The top's share is that figure with about a fifth added for the clock
tree, routing and the top's hold buffers, rounded up to 10 ps. The partition's
share was measured the same way inside the placed partition.

The estimate read leaves too little time for a fifth on the top's side, so its
remaining 156 ps are split between the two levels.

The figures and the budgets that follow from them are given in the following
table. Times are in ps, and every figure is an estimate, because the macros
have typical views only and the clocks are still ideal.

=============================  =====  ============  ============  =========  ===========
Ports                          Dir    Top, placed   Part, placed  Budget     Part keeps
=============================  =====  ============  ============  =========  ===========
sched_*, part_id               in     496           88            600        262
est_rdata                      in     655           51            700        162
smp_*                          out    373           203           450        412
ps_*                           out    256           225           350        512
est_addr, est_ce, est_we,      out    200           200           350        512
est_wdata
=============================  =====  ============  ============  =========  ===========

The top figures come from the placed top of run T1 and the partition figures
from the placed partition of run P2 (see ``runs/``). est_rdata includes the
macro's clock-to-output of 218 ps, 240 ps with its derate. The est_* outputs
must also meet the macros' 50 ps hold at every corner, so the top adds delay
cells on them later, which the 150 ps left on its side covers.

3 Other ports
=============

The remaining budgets are given in the following table.

===========================  ==========  =======  ===================================
Ports                        Clock       Budget   Basis
===========================  ==========  =======  ===================================
rx_data, rx_valid, rx_first  rx_clk      850 ps   the top's 810 ps and its input buffer
                                                  and 6 um strip, 831 ps in run T1
ring_in_*, ring_out_*        ring_clk    5.0 ns   half of the 10 ns period each way,
                                                  across a 10 um channel
scan_in, scan_out (func)     core_clk    500 ps   live in shift only
every port (shift)           core_clk    2.0 ns   as at the top, of the 5 ns period
===========================  ==========  =======  ===================================

part_id is tied at the top and registered on entry, so it takes the schedule
budget like any other input. Every minimum delay is 0, so the partition's hold repair covers its own side alone, and the
flat hold report of the boundary paths shows the rest.

4 Derivative for 60 MHz carriers
================================

The derivative (``dmp_part_c60`` in ``dmp_top_c60``) keeps the block's ports,
clocks and interfaces, so its partition budgets are split as in section 1. Its
top is smaller, and the budgets are set again from the derivative's top
floorplan, which is derived from the partition's frozen outline by the block's
rules: partitions 6 um below the north edge with 10 um channels, 18 um strips
at the west and east edges, and each partition's three estimate macros 8 um
below it.

The two floorplans are compared in the following table.

==============================================  ===================  ===================
Quantity                                        Block                Derivative
==============================================  ===================  ===================
Partition die                                   113.62 x 71.28 um    104.33 x 65.88 um
Top die                                         520.45 x 259.74 um   483.30 x 241.38 um
Middle of the die to an outer partition's       185.4 um             171.5 um
centre
Estimate macro row under a partition            70.16 um             70.16 um
est_* pin stretch, macro gap                    86 um, 8 um          86 um, 8 um
North strip, channels                           6 um, 10 um          6 um, 10 um
==============================================  ===================  ===================

The partitions' core_clk interfaces run to ``dmp_sched`` and ``dmp_psum``,
which are placed near the middle of the die, so their longest wires reach the
outer partitions, 13.9 um closer in the derivative. Buffered boundary wires
at SS cost about 1.5 ps/um on the placed top of run RL5 (65 to 70 um between
repeaters), so those paths are about 20 ps shorter. Their budgets drop by
that much, and the top keeps the margin that it had in the block. The
estimate macros, their gap and the est_* pin stretch are unchanged, and so are
the est_* and est_rdata budgets. The ingress pins still face the north edge
across a 6 um strip, and the ring still crosses a 10 um channel, so those
budgets stay as in section 3.

The derivative's budgets are given in the following table, with the figures
measured as in section 2 on its first placed top (run DT1) and placed
partition (run DP1). Times are in ps. Outputs are counted without the setup
uncertainty, and every figure is an estimate, because the macros have typical
views only and the clocks are still ideal.

=============================  =====  ======  ==========  ============  ============  ===========
Ports                          Dir    Block   Derivative  Top, placed   Part, placed  Part keeps
=============================  =====  ======  ==========  ============  ============  ===========
sched_*, part_id               in     600     580         487           91            282
est_rdata                      in     700     700         578           52            162
smp_*                          out    450     430         332           207           432
ps_*                           out    350     330         266           214           532
est_addr, est_ce, est_we,      out    350     350         310           229           512
est_wdata
=============================  =====  ======  ==========  ============  ============  ===========

Every figure lies within its share. The top of run DT1 met setup at SS by
34.2 ps at placement, with the partition's routed views of run DP1, so no
boundary path needs more than the split gives it.
