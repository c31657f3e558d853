.. ============================================================================
.. T11.rst
.. Top with hold repair held to the misses
.. ============================================================================

==========================================
T11, top, hold repair held to the misses
==========================================

1 Cause
=======

The hold-fix share of the top rose from 7.13% (T9) to 8.85% (T10) with no
change to hold repair. ``make hold-classes`` charges every hold cell to the
endpoint that it feeds and names the scene where that endpoint has the least
hold slack. On T10 most cells sat on endpoints with far more slack than the
margins ask for. The write data of an estimate macro is an example:

::

    Startpoint: u_part1 (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_est_mem1_2.u_mem (rising edge-triggered flip-flop clocked by core_clk)
    Corner: func_FF
      323.1 v u_part1/est_wdata[91] (dmp_part)
      340.4 v hold_fix_route_250/Y (HB1xp67_ASAP7_75t_R)
      352.5 v hold_fix_route_637/Y (HB1xp67_ASAP7_75t_R)
      364.2 v hold_fix_route_2536/Y (HB1xp67_ASAP7_75t_R)
      376.9 v hold_fix_route_3554/Y (HB1xp67_ASAP7_75t_R)
      103.2   slack (MET)

Before the repair on global routes this endpoint had 56.2 ps of hold slack
at func FF, against a margin of 10 ps, and the repair added the four cells
above. The router's hold repair also pads endpoints that already meet its
margin, against crosstalk that no limit of this design asks for, and it
allows itself more of that padding where a clock tree carries skew on
purpose, as the top's tap trees do. Each of the three hold repairs of the
top did so.

T9 was rebuilt from its own commit for the comparison (``build/h_hold/t9``,
6,804 hold cells, 7.13%, as recorded), and the repairs were run again on
the databases of T9 and T10 with the padding left out. The cells that fix real misses are compared in the following
table.

=====================================  ==========  ==========
Repair                                 T9          T10
=====================================  ==========  ==========
Behind the trees, as built             3,031       3,782
Behind the trees, misses only          2,109       2,403
On global routes, as built             3,534       4,068
On global routes, misses only          620         546
On extracted wires, as built           214         646
=====================================  ==========  ==========

The cells that cure misses grew by about 8% from T9 to T10, and the padding
by about 37%. T10's top was synthesized again on the views of R5, so its
netlist, placement, chains and trees all changed, and more of its endpoints
ended just above the margins, where the padding goes. The rise comes from
that padding, not from a need of the design.

2 Fix
=====

Hold repair at the top now cures only the endpoints that miss its margin.
The option is the router's own, so it stands in ``tools/tools.mk``
(``HOLD_REPAIR_OPTIONS``), and ``flow/top_repair.tcl``,
``flow/top_global_route.tcl`` and ``flow/top_detail_route.tcl`` take it from
the environment. The margins stay at 5 ps behind the trees, 10 ps on global
routes and 2 ps on extracted wires.

The first build with this change (``build/h_hold/t11``) came to 5.44%, and
the flow's own report gave hold +4.9 ps at FF, but sign-off's slack check
failed on one descriptor input:

::

    FAIL  slack        43 of 45 items passed
        fail hold/func/FF: -0.004265 ns (at least 0), desc_data[16] to u_desc_in.beat_data[16]$_DFF_P_/D
        fail hold/shift/FF: -0.0038 ns (at least 0), desc_data[16] to u_desc_in.beat_data[16]$_DFF_P_/D

An input delay counts from a register near the mean arrival of its clock,
and sign-off picks that register in its own session. Its pick
(u_mmse.g_queue[0].entry[39]) came 8.3 ps earlier at FF than the flow's
(u_desc_in.beat_data[35]), and its clock wires to the capture register 5.4
ps later, so the path met hold 14 ps tighter there (+9.5 ps in the flow).
T10 hid this under the padding. Every hold repair of the top now holds the
inputs that have such a reference (desc_data, desc_valid, scan_in,
fh_tready and ring_in in func, and the rx ports as well in shift) to a
further 15 ps, by a minimum delay that lives only in the repair session.
This cost 24 cells.

T11 was built with ``make BUILD=build/h_hold/t11b THREADS=3 ROUTE_THREADS=3
top-route top-clocks`` in 3 min 56 s, on the committed RTL with the
scheduler's counting of a late loss. Synthesis gave 29,115 cells and 7,479
registers. The partition of R5 was reused unchanged, so its hold (+4.1 ps)
and setup (+4.3 ps) stand as in SP2.

3 Result
========

The hold cells by the class of endpoint that needed them are given in the
following table, on the final layout with extracted wires. The scan links,
the input ports and the crossings were driven by shift at FF, every other
class by func at FF. The partition buses ps_*, smp_*, sched_* and
est_rdata, the ring and the output ports needed no hold cell in either run.

=============================  ==================  ==================
Class                          T10                 T11
=============================  ==================  ==================
Scan links, shift              4,548, 4.40%        2,783, 2.86%
Ingress into partitions        1,073, 1.52%        912, 1.40%
Estimate macro inputs          1,652, 1.62%        573, 0.63%
Weight macro inputs            716, 0.79%          284, 0.40%
Other top registers            414, 0.40%          76, 0.08%
Input ports                    74, 0.07%           63, 0.09%
Crossings and resets           28, 0.03%           8, 0.01%
All                            8,505, 8.85%        4,699, 5.47%
=============================  ==================  ==================

The figures before and after are given in the following table. Timing is
the flow's final report on extracted wires, and insertion and skew are the
clock report's.

=============================  ===================  ===================
Item                           T10                  T11
=============================  ===================  ===================
Hold-fix share (area check)    8.85%                5.47%
Setup, SS / TT / FF, both      met                  met
Hold, func SS / TT / FF        +27.4 / +16.0 /      +21.7 / +14.5 /
                               +9.9 ps              +4.0 ps
Hold, shift SS / TT / FF       +27.4 / +16.0 /      +20.2 / +10.5 /
                               +9.9 ps              +4.0 ps
Insertion, SS / TT / FF        470 / 360 / 309 ps   476 / 367 / 316 ps
Top-level spread, SS / FF      46 / 28 ps           42 / 31 ps
Flat spread, SS / FF           46 / 52 ps           42 / 51 ps
Global overflow                1 track              2 tracks
Router violations              0                    0
=============================  ===================  ===================

``make check-flat-timing PART_STAGE=final TOP_STAGE=final`` on R5 and T11
passes: func setup +16.4 ps at SS and hold +4.0 ps at FF, shift setup
+1,905.6 ps and hold +4.0 ps at FF. The flow's own count, 4,324 cells and
4.97%, leaves out 375 cells that the setup repairs inserted for hold, which
the area check counts.

Sign-off's slack and clocks checks pass on T11 (``signoff run`` with
``--only slack,clocks``, output in ``build/h_hold/so_slack``): setup +41.4
ps and hold +3.7 ps, the latter at func FF into the weight macro u_wgt_mem1.
The worst hold in each scene is given in the following table.

=======  ========  ========  ========
Mode     SS        TT        FF
=======  ========  ========  ========
func     +21.0     +14.8     +3.7
shift    +19.0     +9.8      +3.7
=======  ========  ========  ========

4 Classes that stay
===================

The scan links are the largest class. Nearly every link that needs a cell
joins two flip-flops under different clock gates, because the chains are
stitched by placement. The common clock path of such a pair ends at the
gated tap's first buffers, so 100 to 140 ps on each side is uncommon and
carries the 5% derate, and the gated branches are evened out only to one
delay buffer (19 ps at SS). A chain order that follows the clock gates
would remove most of these cells, which is a change to the scan stitch of
both levels.

The ingress ports need three to four cells a bit. Their input delay counts
from the edge at the rx_clk port, because at the top that clock reaches no
register, while the partition's view holds its internal clock latency in
the hold time of rx_data (144 ps at SS). Counting the delay from the
partition's register arrival would remove them, which is a change to the
top's constraints.

The weight macro inputs need one or two cells each, as planned. The macro
inputs together take 1.03% of the cell area, under the 3% at which the
specification lets the macros lead the flops, so no lead was applied.

The hold repair on global routes adds 1,694 cells, mostly a second cell on
scan links that the repair behind the trees left between 5 and 10 ps. With
a margin of 5 ps there the same trees gave 3.67% by the flow's count and
hold +2.1 ps at FF, but that variant was not taken through sign-off.

5 Not checked
=============

Only the slack and clocks checks of sign-off were run on T11. The hold
cells that the setup repairs insert are not renamed, so the flow's report
and the area check differ by them.
