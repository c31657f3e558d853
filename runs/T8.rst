.. ============================================================================
.. T8.rst
.. Top with the sign-off findings of T7 mended
.. ============================================================================

==========================================
T8, top, sign-off findings mended
==========================================

1 Change
========

The trunk, H and tap nets are named apart from their buffers. After setup
repair behind the tree, 380 ports that met logic, a clock mux or a
partition pin straight from the pin got a buffer, and the buffer that every
port meets is kept from later repair. Slew is repaired after each hold
repair. Ports that met hold on global routes missed it again by up to 9 ps
once routed, so the detailed route stage now extracts the routed wires,
repairs hold with 2 ps in hand and routes the changed nets again. The
partition came from its own later run, whose views put its latest register
190 ps behind its clock pin at SS, where those of T7 gave 245 ps.

The tree builder takes the option against copies of clock gates, which
changed nothing here, but not the 40 ps skew bound that the partition uses.
With the bound, the top's registers spread over 35.2 ps at SS and the flat
skew reached 60.0 ps at FF, against 24.5 and 47.2 ps without it, and
hold-fix cells rose from 7.93% to 8.21%.

2 Sign-off timing
=================

A sign-off run of the timing group on the layout before the last fix below
passed parasitics, corners, clocks, exceptions and sdc, and hold at every
corner and mode, at +8.8 ps worst. It failed three groups:

::

    fail slew/func/SS: 23 pins over; worst rebuffer491/A 0.476 ns (at most 0.32), rebuffer494/A 0.473 ns (at most 0.32)
    fail setup/func/SS: -0.18749 ns (at least 0), scan_in[32] to u_egress_fifo.fh_tdata[52]$_DFFE_PP_/SI; 13 of 17514 endpoints miss, by 0.3795 ns in all
    fail endpoints/func: 54 endpoints are unconstrained: scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 49 more

The 23 pins lie on the trees of test_mode and scan_en behind their first
buffers. Case analysis holds both ports in every mode, so repair left those
nets alone, while sign-off still holds them to the slew limit. Each repair
behind the tree and on global routes now lifts the two holds for one repair
of slew and load and sets them again. Timed with the holds lifted, the
final layout has no pin over its slew limit. The 13 setup misses are the
scan inputs of T6, and the unconstrained ports are those of T7. Sign-off
was not run again on the final layout.

3 Result
========

On the router's own extraction, setup and hold of the final layout are
given in the following table.

=======  =======  ===========  ===========  =========
Mode     Corner   WNS          TNS          Hold
=======  =======  ===========  ===========  =========
func     SS       -175.7 ps    -216.9 ps    +28.0 ps
func     TT       met          0            +16.6 ps
func     FF       met          0            +10.5 ps
shift    SS       met          0            +28.0 ps
shift    TT       met          0            +16.6 ps
shift    FF       met          0            +10.5 ps
=======  =======  ===========  ===========  =========

The nine setup misses are scan inputs in func: scan_in[32] into the
fronthaul tree (T6), and eight scan inputs into the partitions' ring and rx
trees at -1.8 to -10.1 ps. The router left no violation after either pass.
The figures of T7 and T8 are given in the following table.

=========================  ==================  ==================
Item                       T7                  T8
=========================  ==================  ==================
Hold, worst of all         -2.4 ps, FF         +10.5 ps, FF
Hold-fix cells             7,847, 8.46%        7,505, 7.84%
Cell area                  6,128.8 um2         6,149.4 um2
Top-level skew, SS         27.3 ps             24.6 ps
Flat skew, SS/TT/FF        35.4/37.3/44.1 ps   31.4/40.0/48.5 ps
Insertion, SS              524.5 ps            469.3 ps
Partition pins, SS         242.8 ps            250.1 ps
=========================  ==================  ==================

The hold-fix cells end at these registers and pins, counted by the cell
that each chain of them drives: u_sched 1,834, u_egress_fifo 968, the
partitions' rx_data pins 893, u_eq 767, the SRAMs' wd_in pins 751, and 2,292
elsewhere. The partitions capture rx_data on an ingress tree that comes 120
to 170 ps (FF to SS) after the port's clock edge, and the top's input budget
counts from the clock port, since the top has no register of rx_clk.

4 Not checked
=============

DRC and LVS decks, power and IR drop were not run on the top. Sign-off
timing was not repeated after the last fix.
