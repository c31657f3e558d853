.. ============================================================================
.. T7.rst
.. Top taps balanced on global routes, first sign-off timing
.. ============================================================================

==========================================
T7, top, taps balanced on routes
==========================================

1 Change
========

After T6 the taps and SRAMs are balanced a second time on global routes,
where delay buffers are added to or taken from each tap, and an SRAM that
is early against the flops of its tap gets delay buffers of its own. The
three weight SRAMs took three each. The trunk pitch went from 170 to 110 um,
which splits the 174 um run north into two, and the tree builder no longer
gets a skew limit, since without one it built no skew on purpose either.

2 Result
========

On the router's own extraction, setup and hold are given in the following
table.

=======  =======  ===========  ===========  =========
Mode     Corner   WNS          TNS          Hold
=======  =======  ===========  ===========  =========
func     SS       -195.7 ps    -461.2 ps    +9.8 ps
func     TT       -11.8 ps     -11.8 ps     +3.8 ps
func     FF       met          0            -2.4 ps
shift    SS       met          0            +9.8 ps
shift    TT       met          0            +3.8 ps
shift    FF       met          0            -2.4 ps
=======  =======  ===========  ===========  =========

Hold-fix cells took 518.6 um2 of 6,128.8 um2 (7,847 cells, 8.46%). The
clock report put the top level within 27.3 ps, all core_clk registers of
both levels within 35.4 ps, and the latest at 524.5 ps at SS. The router
left no violation.

3 Sign-off timing
=================

``signoff run signoff/dmp_top.toml --only timing`` on this layout passed
corners, exceptions, clocks (16 items) and sdc (26 items), and failed four
groups:

::

    fail SS: 15 of 46445 loaded nets have no or partial parasitics (unrouted or open?): clk_core_east_1, ...
    fail slew/func/SS: 66 pins over; worst hold_fix_route_85/Y 0.4786 ns (at most 0.32), ...
    fail port_buffers: 45 ports meet logic with no buffer or pad between: desc_valid, rx_rst_n0, ...
    fail hold/func/SS: -0.031721 ns (at least 0), u_part2/ps_data[79] to u_psum.g_part[2].word[79]$_DFF_P_/D; 245 of 17430 endpoints miss
    fail setup/func/SS: -0.10004 ns (at least 0), scan_in[32] to u_egress_fifo.fh_tdata[52]$_DFFE_PP_/SI; 1 of 17514 endpoints miss
    fail endpoints/func: 54 endpoints are unconstrained: scan_out[0], scan_out[10], ...

The 15 nets were the trunk, the H and the tap nets, each named like the
buffer that drives it. Sign-off read them with pin loads only, so its
partition pins saw core_clk at 117 ps, where the router's extraction has
about 240 ps, and the partitions' outputs missed hold at the top's
registers. These nets now take their driver's name
with ``_out``. The slew misses were HB1xp67 hold cells driving long wires at
SS, which a repair of slew and load after each hold repair now sizes up.
The 45 ports reached logic, a clock mux or a partition pin straight from the
pin, and the repair behind the tree now puts a buffer at every port that
has none.

The unconstrained scan_out ports are driven from the partitions' scan_out
pins, which have no timing arc in the partitions' views, and 22 scan inputs
of u_eq are timed in no mode because u_llr.u_icg_tag never opens (T4).
Neither lies in the top's back end.
