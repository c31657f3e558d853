.. ============================================================================
.. T9.rst
.. Top rebuilt from the current RTL
.. ============================================================================

==========================================
T9, top, rebuilt from the current RTL
==========================================

1 Cause
=======

The whole sign-off run of the top on the layout of T8 failed its RTL check
on 91 of 9,212 registers and every gate-level run, with packets missing:

::

    FAIL  rtl          5 of 6 items passed, 1278 s
            fail registers: 91 of 9212 registers' next states differ from the RTL: u_desc_in.word_2[0], ...
    FAIL  gatesim      0 of 20 items passed, 878 s

T5 to T8 had been run stage by stage from a netlist synthesized at 04:39,
before the equalizer's component output was wired to the LLR unit, so the
LLR unit's tag register never loaded in that netlist. The layout was
rebuilt with ``make THREADS=8 part-route part-clocks part-views top-route
top-clocks`` from the committed RTL and with the scan inputs into the
fronthaul, ingress and ring trees bounded by the shift period in func. The
partition's stages gave byte-equal databases and were not redone.

2 Result
========

The top synthesized to 28,876 cells and 7,476 registers. The router's own
figures on extracted wires are given in the following table.

=======  =======  =====  =====  =========
Mode     Corner   WNS    TNS    Hold
=======  =======  =====  =====  =========
func     SS       met    0      +28.7 ps
func     TT       met    0      +16.4 ps
func     FF       met    0      +10.0 ps
shift    SS       met    0      +28.7 ps
shift    TT       met    0      +16.4 ps
shift    FF       met    0      +10.0 ps
=======  =======  =====  =====  =========

Hold-fix cells are 6,779 of 437.6 um2, 7.09% of 6,167.7 um2 against 10%.
Global routing left 12 tracks of overflow on 12 gcell edges, and detailed
routing ended with no violation. The clock report gave the figures in the
following table, against 595 ps of insertion and 80 ps (level) and 100 ps
(flat) of skew.

=======  ===============  ================  =============  ===========
Corner   Insertion        Top-level spread  Flat spread    Partition
=======  ===============  ================  =============  ===========
SS       458.6 ps         28.5 ps           39.0 ps        246 ps
TT       362.2 ps         29.2 ps           48.4 ps        200 ps
FF       311.7 ps         30.1 ps           56.1 ps        177 ps
=======  ===============  ================  =============  ===========

3 Open
======

The picture in doc/images is of T8, whose floorplan is the same. The whole
sign-off run on this layout is recorded as ST1.
