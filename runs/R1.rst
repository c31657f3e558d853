.. ============================================================================
.. R1.rst
.. First routed partition and its sign-off checks
.. ============================================================================

==========================================
R1, partition, first route to GDS
==========================================

1 Result
========

The placed partition of P3 went through the new stages (clock trees, global
route, detailed route, fill, GDS and views) with ``make part-route
part-clocks part-views`` in 2 min 30 s on 4 threads, 8 for detailed routing.
Global routing on M2 to M6 left no overflow at 22.7% usage, so detailed
routing went ahead. It ended with no violation after 8 iterations, with
126,100 um of wire and 259,684 vias.

The router's own timing on extracted wires is given in the following table.

=======  =======  ==========  ========  ============
Mode     Corner   Setup WNS   Hold      Hold TNS
=======  =======  ==========  ========  ============
func     SS       0           +14.1 ps  0
func     TT       0           +1.1 ps   0
func     FF       0           -6.0 ps   -294.1 ps
shift    SS       0           -7.3 ps   -16.3 ps
shift    TT       0           -14.6 ps  -36.0 ps
shift    FF       0           -17.9 ps  -46.2 ps
=======  =======  ==========  ========  ============

Hold repair added 2,077 cells of 158.0 um2, 3.25% of the 4,858.9 um2 of
standard cells, against a limit of 8%.

2 Clock trees
=============

core_clk reaches 4,744 flip-flop and latch clock pins in the functional
mode. The clock report gave the following insertion delays and skews.

=======  ==============  ========
Corner   Insertion       Skew
=======  ==============  ========
SS       285.4 ps        20.7 ps
TT       207.6 ps        15.7 ps
FF       165.1 ps        14.6 ps
=======  ==============  ========

The tree builder follows core_clk through both clock muxes, so the rx and
ring flip-flops are balanced with the core ones. The rx mux output drives
239 buffers and clock gates over 7 levels, the ring mux output 6 buffers,
and both lockup latches are sinks of their launching trees.

Insertion is twice the 140 ps that the plan allots inside the partition.
Five variants were built from copies of the stage script: larger buffers
only, a skew bound of 20 ps, a slew aim of 55 ps, clusters of 32 sinks, and
a tree without timing. Each gave 278 to 304 ps at SS, because every branch
is padded to the deepest one, which passes a clock mux or a clock gate and
two levels below it. A sixth, which marked the muxes as leaves, left the rx
tree unbuffered (slew 1.2 ns) and was dropped.

3 Sign-off
==========

``signoff run signoff/dmp_part.toml --only timing,layout`` failed on three
checks:

::

    fail port_buffers: 14 ports meet logic with no buffer or pad between: ring_in_data[0], ...
    fail hold/func/FF: -0.003029 ns (at least 0), est_rdata[91] to u_est_port.rdata_q[91]$_DFF_P_/D; 53 of 13983 endpoints miss
    fail hold/shift/FF: -0.021593 ns (at least 0), scan_in[6] to u_fifo.u_flush_ack_sync.sync_q[0]$_DFF_P_/SI; 8 of 14046 endpoints miss
    error run: the bench does not build: %Error-MODMISSING: rtl/dmp_sram_256x64.v:15:1: ...

Setup passed with +1.3 ps. Placement, grid, routing, parasitics, clocks,
constrained, exceptions and sdc passed. Power and IR drop did not run. The
partition is tested where it stands in the top's testbench, whose RTL
instantiates the fakeram macros, and the partition's design file names no
model for them. R2 and R3 take up the rest.

4 Not checked
=============

DRC and LVS were not run. The GDS was streamed, and its vias and pins were
counted, but it was not compared with the DEF.
