.. ============================================================================
.. R4.rst
.. Core tree built apart from the rx and ring trees
.. ============================================================================

==========================================
R4, partition, separate clock trees
==========================================

1 Cause
=======

Each clock mux takes core_clk on its A1 input for scan shift. The tree
builder follows core_clk through that input, so in R1 to R3 it counted all
7,003 clock pins as core_clk sinks and balanced the core flip-flops against
the rx flip-flops behind the mux. Every core branch was padded to that depth
(7 to 9 levels), which gave 286 ps of insertion at SS, and the 5% derates on
that much latency closed the window of the port paths in R3.

A scratch run with the muxes' A1 inputs disconnected built a core_clk tree
of 5 levels with 173 to 185 ps of latency, by the tree builder's estimate,
and rx and ring trees of their own.

2 Fix
=====

The clock tree stage now takes the muxes' core_clk inputs off while the
trees are built and connects them to the core_clk port again afterwards.
In shift the rx and ring trees then run from the core_clk pin beside the
core tree. The chains cross between trees only at lockup latches, and
shift-mode hold between the trees is repaired like any other.

The first run of this change failed sign-off:

::

    fail clock/shift: 1913 register clock pins have no clock: u_fifo.g_entry[0].word[0]$_DFF_P_/CLK, ...

The tree builder had copied the rx mux five times (clone_1_u_rx_clk_mux_u_mux
and so on) while its A1 input was off, and the copies never got it back.
The tree builder is now told to copy no gates, and the stage also gives the
core_clk input to any copy of a mux that shares its rx or ring input.

3 Result
========

The figures before and after are given in the following table. Timing is
sign-off's, and insertion and skew are the clock report's, which uses the
late arrival with its 5% derate.

========================  ===================  ===================
Item                      R3                   R4
========================  ===================  ===================
Insertion, SS             286.3 ps             244.9 ps
Insertion, TT             209.1 ps             177.0 ps
Insertion, FF             166.4 ps             141.1 ps
Skew, SS / TT / FF        20.6 / 16.2 / 15.1   18.3 / 13.1 / 11.8
Setup, func SS            +2.9 ps              +3.3 ps
Hold, func FF             met                  +4.7 ps
Hold, shift FF            -16.6 ps, 3 ends     +4.9 ps
Hold, shift TT            -14.2 ps, 2 ends     +9.6 ps
Hold-fix cells            1,798, 3.01%         1,545, 2.61%
Cell area                 4,847.6 um2          4,850.5 um2
========================  ===================  ===================

``signoff run signoff/dmp_part.toml --only timing,layout`` now passes every
check it runs but power and IR drop, which still fail for the reason given
in R1:

::

    PASS  slack        39 of 39 items passed, 212 s
    PASS  constrained  19 of 19 items passed, 396 s
    PASS  clocks       16 of 16 items passed, 396 s
    figures: ... setup_slack_ns=0.003344 hold_slack_ns=0.00473 timed_endpoints=28610 ...

In shift the ring flip-flops are clocked 80 ps before the mean at SS, which
the port skew check allows (at most 250 ps at 5 ns). Global routing left no
overflow, and detailed routing ended with no violation. The GDS passed
``--only drc,lvs``:

::

    PASS  lvs          7 of 7 items passed, 58 s
    PASS  drc          3 of 3 items passed, 360 s
            note: the deck ran on 36 of the die's 96 windows; --seed draws others

4 Not checked
=============

The setup slack of the estimate read (+3.3 ps at SS) is the smallest in the
partition and leaves little for the top. Insertion at SS is still above the
140 ps that the plan allots inside the partition. Power and IR drop were not
measured.
