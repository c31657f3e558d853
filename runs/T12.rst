.. ============================================================================
.. T12.rst
.. Top with spares, new hold repair and loss count
.. ============================================================================

==========================================
T12, top, on the partition of R6
==========================================

1 Cause
=======

Three changes reach the top at once: the sequencer's count of a loss that
returns after the symbol's last command (section 12 of the block
specification), the spare-cell clusters of both levels (R6), and hold repair
held to real misses with its guard on inputs (T11). T11 was built on R5 and
without spares, so the top was built again on the partition of R6.

2 Run
=====

``make THREADS=8 ROUTE_THREADS=8 top-route top-clocks`` took 3 min 1 s from
synthesis to GDS, on the views of R6. Synthesis gave 28,727 cells. The
partition of R6 was rebuilt in the same checkout with ``part-route
part-views part-clocks`` (1 min 34 s), and its DEF is equal byte for byte to
the one that R6 recorded at four threads.

3 Result
========

The figures are given in the following table. Timing is the flow's final
report on extracted wires, insertion and skew are the clock report's, and
the shares are those of ``make check-cells``.

=============================  ===================  ===================
Item                           T10                  T12
=============================  ===================  ===================
Setup, SS / TT / FF, both      met                  met
Hold, func SS / TT / FF        +27.4 / +16.0 /      +12.4 / +7.4 /
                               +9.9 ps              +3.5 ps
Hold, shift FF                 +9.9 ps              +3.5 ps
Insertion, SS / TT / FF        470 / 360 / 309 ps   458 / 358 / 308 ps
Top-level spread, SS / TT / FF 46 / 34 / 28 ps      33 / 20 / 23 ps
Flat spread, SS / TT / FF      46 / 47 / 52 ps      39 / 42 / 50 ps
Hold-fix share                 8.85%                4.83%
SLVT share                     10.9%                11.6%
Spare cells                    none                 570, 66.9 um2
Global overflow                1 track              1 track
Router violations              0                    0
=============================  ===================  ===================

The hold cells by class (``make hold-classes``) are given in the following
table. The partition buses, the ring and the output ports need none.

=============================  ==================  ==================
Class                          T10                 T12
=============================  ==================  ==================
Scan and lockup links, shift   4,548, 4.40%        2,769, 2.87%
rx ports into partitions       1,073, 1.52%        894, 1.31%
Weight macro inputs            716, 0.79%          300, 0.47%
Estimate macro inputs          1,652, 1.62%        103, 0.11%
Input ports                    74, 0.07%           43, 0.05%
Other top registers            414, 0.40%          19, 0.02%
Crossings and resets           28, 0.03%           9, 0.01%
All                            8,505, 8.85%        4,137, 4.83%
=============================  ==================  ==================

Every class but the scan links was driven by func at FF, and the scan
links by shift at FF. The scan links and the rx ports stay for the reasons
that T11 gives.

The project's checks (``make checks PART_STAGE=final TOP_STAGE=final``) all
pass on R6 and T12:

::

    PASS scan_shift dmp_top final: 40 chains of 873 to 934 flip-flops, 200 or more bits each, length and inversion as recorded
    PASS hold_cells dmp_top final: 4137 cells, 283.4 um2, 4.83% of 5864.6 um2 of standard cells, spares aside (limit 10%)
    PASS spares dmp_top final: 30 clusters, 570 cells, 66.9 um2, 1.14% of the standard cells, 570 of 570 recorded present with their masters
    PASS xprop final-netlist: 0 unknown of 198527 control output samples after reset, ring frame returned
    PASS latency: worst 33 core cycles (limit 40), typical 29, best 29, over 9828 REs
    PASS flat_timing func final: worst setup 22.5 ps (SS), worst hold 3.5 ps (FF), ...
    PASS flat_timing shift final: worst setup 1965.2 ps (SS), worst hold 3.5 ps (FF), ...

4 Not checked
=============

The hold margin at FF fell from 9.9 ps to 3.5 ps, since repair no longer
pads ends that meet its margin. It is met in flat timing and in the flow's
report, and the whole sign-off run on this layout is the one that judges
it.
