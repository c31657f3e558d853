.. ============================================================================
.. T10.rst
.. Top on the partition of R5
.. ============================================================================

==========================================
T10, top, on the partition of R5
==========================================

1 Cause
=======

The top was rebuilt on the views of R5, which carry the partitions' scan
output arcs. The first build on them missed func setup by 688 ps at SS:

::

    Startpoint: u_part0 (rising edge-triggered flip-flop clocked by rx_clk0)
    Endpoint: scan_out[7] (output port clocked by core_clk)
     461.25   u_part0/scan_out[7] (dmp_part)
    -688.22   slack (VIOLATED)

The partitions' scan outputs are gated low by scan_en inside each partition,
so those paths carry nothing in func. The view cannot show that, because it
leaves scan_en free to keep the arcs for shift.

2 Fix
=====

The top's func constraints hold the 32 partition scan output pins at 0 by
case analysis. The testbench checks scan_out at 0 in every func run, also on
the final netlist in sign-off's gate-level runs. The top was rebuilt with
``make THREADS=8 top-route top-clocks`` in 2 min 39 s.

3 Result
========

The figures are given in the following table. Timing is the flow's final
report on extracted wires.

========================  ===================  ===================
Item                      T9                   T10
========================  ===================  ===================
Setup, func SS / TT / FF  met                  met
Hold, func FF             +10.0 ps             +9.9 ps
Hold-fix share            7.13%                8.85%
SLVT share                13.9%                10.9%
Insertion, SS / TT / FF   459 / 362 / 312 ps   470 / 360 / 309 ps
Flat spread, SS / FF      39 / 56 ps           46 / 52 ps
Global overflow           12 tracks            1 track
Router violations         0                    0
========================  ===================  ===================

``make check-flat-timing`` on the final netlists and parasitics of R5 and
T10 passes: func setup +16.4 ps at SS and hold +5.6 ps at FF, shift setup
+1,935.6 ps and hold +5.6 ps at FF (it was -6.0 ps on R4 and T9). The whole
sign-off run on this layout is ST2.

4 Not checked
=============

The share of hold-fix cells rose from 7.1% to 8.9% without a change at the
top's hold repair. The cause was not traced.
