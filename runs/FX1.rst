.. ============================================================================
.. FX1.rst
.. Release 1.5: first layouts of the repaired RTL
.. ============================================================================

===================================================
FX1, release 1.5: first layouts of the repaired RTL
===================================================

1 Runs
======

FX1 built the four designs from synthesis to GDS in the project's build
folder as the repairs of release 1.5 landed, each at its release thread
count (block, derivative and revision 8, grade 6), between 04:13 and 05:47
UTC on 2026-12-26:

::

    make THREADS=8 ROUTE_THREADS=8 top-route
    make GRADE=1250 THREADS=6 ROUTE_THREADS=6 top-route
    make DERIVATIVE=c60 THREADS=8 ROUTE_THREADS=8 top-route
    make REVISION=lp THREADS=8 ROUTE_THREADS=8 top-route

Sign-off runs with ``--only`` and their own --out took the partition's
power and the figures of the record. The last layouts, of 0563172, were
built again in clean clones for the release runs, and their final DEFs
equal those of the project's build.

2 Grade: a reset path missed setup after routing
================================================

The grade's top met setup on global routes and missed it by 16.8 ps at SS
once routed, on one path with a 600 ps bound:

::

    Startpoint: ring_rst_n (input port)
    Endpoint: u_part3 (rising edge-triggered flip-flop clocked by ring_clk)
      3.93  592.86 ^ u_part3/ring_rst_n (dmp_part)
    -23.91  576.09   library setup time
           -16.77   slack (VIOLATED)

The path crosses the die to the east partition through 20 repair buffers,
a third of them RVT. The detailed-route stage now also repairs setup on
extracted wires, 3 ps in hand, by sizing and threshold swaps alone, inside
the incremental window of the routed hold repair (f06027f). One endpoint
was repaired and the grade's top reached +4.2 ps. The block, the derivative
and the revision had 23.8 ps or more and were unchanged by it.

3 Partition: power above the revision's goal
============================================

The partition's sign-off power on the workload rose from 8.259 mW (LB1) to
8.472 mW with the 48-entry FIFO (``--only power``, f06027f), above the
8.26 mW goal of the low-power revision, whose partition is the block's. By
unit, u_fifo drew 0.981 mW against 0.78 mW before, and its 3,120 entry
flip-flops 0.435 mW: each entry is written at a 48th of the sample rate,
but its data pins followed the input word at every sample. The entries were
put in three banks of 16, of which only the bank under the write pointer
sees the input word (0563172). The partition then drew 8.235 mW
(``--only power``, 0563172).

4 Utilization
=============

The scan netlist of the partition fills 64.5% of the frozen core before
placement and 67.3% after it, against the plan's 58% within 1 and 5 points;
the derivative's fills 65.7% of its own. The outline is fixed at RTL freeze,
so the miss stands in signoff/pending. Both partitions routed with no
violation.

5 Figures
=========

The figures of the last layouts (0563172), from the flow's final timing
report, are given in the following table. Slacks are in ps, setup at SS and
hold at FF.

=============  ========  =========  =========  ==========  ==========  ==========
Level          Cells     Setup      Hold       Hold-fix    Cell area   Router
               (synth)   func       func       share       um2         violations
=============  ========  =========  =========  ==========  ==========  ==========
dmp_part       25,574    +6.6       +1.9       2.60%       5,448.1     0
dmp_top        28,906    +28.1      +2.6       4.38%       5,937.2     0
dmp_part_c60   21,905    +9.3       +2.5       2.91%       4,739.7     0
dmp_top_c60    29,418    +22.7      +6.1       5.20%       6,038.0     0
dmp_part_lp    25,574    +6.6       +1.9       2.60%       5,448.1     0
dmp_top_lp     29,627    +28.6      +3.4       4.23%       5,964.6     0
=============  ========  =========  =========  ==========  ==========  ==========

The grade's last layout (clean clone of 0563172, 6 threads) reached setup
+15.0 ps and hold +4.0 ps in its partition and +17.0 ps and +2.5 ps at its
top. Its top's detailed-route log shows one M2 spacing violation after the
first pass of the incremental route that follows the routed hold repair, and
none after the second pass; the router's final report (route_drc.rpt) is
empty, so the top routed with no violation. The grade had no sign-off run in
release 1.5.
