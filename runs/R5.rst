.. ============================================================================
.. R5.rst
.. Partition at its frozen outline
.. ============================================================================

==========================================
R5, partition, frozen outline
==========================================

1 Cause
=======

Three items of the first full pass needed the partition rebuilt. Its core
was still sized from each new netlist, so the outline was not fixed. Its
timing views were written with scan_en held at 0, which left the eight
scan outputs without arcs, and the top's whole run (ST1) then failed
``constrained`` on 32 unconstrained scan outputs in both modes. Flat timing
in shift missed hold by 6.0 ps at FF on the removal of rx_rst_n into a
partition's reset synchronizer:

::

    Startpoint: rx_rst_n1 (input port clocked by core_clk)
    Endpoint: u_part1/u_fifo.u_rx_copy_sync.sync_q[1]$_DFF_PN0_
      263.53   input external delay (top's reference register)
      307.28   clock at the synchronizer
       -5.97   slack (VIOLATED)

The top's reset ports are timed from the top's mean arrival, 44 ps ahead of
that synchronizer's clock, while the partition alone timed them from its
own mean arrival.

2 Fix
=====

- The core is fixed at 111.45 x 69.11 um, which the floorplan rounds to
  256 rows of 2,064 sites (58.0% of the scan netlist's 4,466.1 um2).
- The views leave scan_en free, so they carry the scan outputs' arcs. The
  top holds those pins at 0 by case analysis in func.
- The partition's shift constraints hold the resets' removal from 50 ps
  before its mean arrival.

The run was ``make THREADS=8 part-route part-views part-clocks``, 70 s from
synthesis to GDS. Synthesis gave the same 23,902 cells.

3 Result
========

The figures before and after are given in the following table. Timing is
the flow's final report on extracted wires, and insertion and skew are the
clock report's.

========================  ===================  ===================
Item                      R4                   R5
========================  ===================  ===================
Setup, func SS            +3.3 ps              +4.0 ps
Hold, func FF             +4.7 ps              +4.4 ps
Hold, shift FF            +4.9 ps              +4.1 ps
Insertion, SS / TT / FF   245 / 177 / 141 ps   245 / 177 / 141 ps
Skew, SS / TT / FF        18 / 13 / 12 ps      18 / 13 / 12 ps
Hold-fix cells            1,545, 2.61%         1,571, 2.67%
Cell area                 4,850.5 um2          4,853.3 um2
Utilization, routed       63.4%                63.4%
========================  ===================  ===================

Global routing ended with one track of overflow and detailed routing with no
violation. The whole sign-off run on this layout is SP2.

4 Not checked
=============

The partition's own timing cannot show how far its reset removal margin
reaches at the top; flat timing on T10 does (``make check-flat-timing``).
