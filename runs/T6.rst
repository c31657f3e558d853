.. ============================================================================
.. T6.rst
.. Top hold on routed wires and the scan input conflict
.. ============================================================================

==========================================
T6, top, hold on routed wires
==========================================

1 Cause and fix
===============

Three ports of T5 met hold on global routes and missed it by up to 15 ps
on extracted wires, because each is timed against the clock of one
reference register and the router moved both sides a little. Hold repair
on global routes now keeps 10 ps in hand.

The top's scan chain 0 starts at scan_in[32] on u_egress_fifo.fh_tdata[52],
a register of the fronthaul tree. In shift that register takes core_clk
through the fronthaul mux, 50 to 60 ps after the reference register of the
scan_in budget, so the input needs that much delay for hold. In func the
same input is bounded at 889 ps by the core to fh crossing, with its 400 ps
input delay counted from the mean arrival of about 460 ps, and misses setup
even without the delay:

::

    -56.4 scan_in[32] -> u_egress_fifo.fh_tdata[52]$_DFFE_PP_/SI     (func SS, max)
    -53.8 scan_in[32] -> u_egress_fifo.fh_tdata[52]$_DFFE_PP_/SI     (shift SS, min)

The path can toggle only in shift, so hold repair behind the tree may now
take setup slack (``-allow_setup_violations``), and the func miss grows.
The same conflict holds the four scan inputs that start the partitions'
chains on their ring and rx trees, which miss setup in func by 35 to 68 ps,
as run R3 found inside the partition.

2 Result
========

The figures of T5 and of the run with both changes are given in the
following table, on extracted wires.

======================  ====================  ====================
Item                    T5                    T6
======================  ====================  ====================
Setup, func SS          -56.4 ps, 5 ends      -188.7 ps, 5 ends
Setup, func TT          met                   -15.7 ps, 1 end
Hold, func SS/TT/FF     -14.6, -7.3, -6.2 ps  +17.0, +9.7, +1.2 ps
Hold, shift SS/TT/FF    -53.8, -39.4, -30.9   +5.7, +1.0, -5.9 ps
Hold-fix cells          5,817, 6.56%          6,759, 7.27%
Cell area               5,996.0 um2           6,031.7 um2
======================  ====================  ====================

Every setup miss of T6 is a scan input in func. The hold misses at FF in
shift are four desc_data inputs, at -5.9 ps and less.

The clock report on this layout gave the following at SS:

::

    SS     core_clk  memories                  15    407.1    459.6    475.5     68.4
    SS     core_clk  partition pins             4    252.4    253.5    253.9      1.5
    SS     core_clk  partition registers        8    471.2    488.0    504.2     33.1
    SS     core_clk  flat                    7214    407.1    466.4    504.2     97.1

The three weight SRAMs came 60 ps before the flops once routed, and the
partitions' registers 22 ps after the top's mean, because the trunk's long
wires time slower when extracted than in the placement estimate. T7 takes
both up.

3 Not checked
=============

Sign-off was not run on this layout.
