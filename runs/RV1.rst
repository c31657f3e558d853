.. ============================================================================
.. RV1.rst
.. Review probe of the ingress FIFO depth, release 1.5
.. ============================================================================

=====================================================
RV1, review probe of the ingress FIFO depth (1.5)
=====================================================

1 Run
=====

RV1 was the design review of the repairs of release 1.5 (review rows M1 to
M8). It ran the top-level testbench in Verilator on a copy of the tree at
commit be39ebd, outside the repository, with a probe that recorded each
ingress FIFO's peak fill, both the words held and the fill as the write side
sees it, and with options of the copy's testbench for the lag, the place of
the pause and an fh_tready hold. The probe and the options were not
committed. The 48-entry FIFO of be39ebd has the depth and pointers of the
release; the banks that 0563172 added change no fill.

2 Results
=========

The figures of the block (two lanes) and the derivative (one lane, paced
streams) are given in the following table.

===========================================  ===================  ===================
Case                                         Block                Derivative
===========================================  ===================  ===================
Peak fill at the 24-word lag, write side     40 words (38 held)   36 words
Largest lag taken, no egress hold            31 words             not measured
First lag that overflows                     32 words             36 words
Egress hold taken at the 24-word lag         44 ns (48 ns lost)   100 ns (140 ns lost)
Egress hold taken at the start skew alone    70 ns (90 ns lost)   not measured
Overflow run skew window, symbol stopped     32 to 46 cycles      72 to 92 cycles
Skew that loses the symbol before its start  48 cycles            96 cycles
===========================================  ===================  ===================

The pauses were placed in the DMRS and the data symbols, at words 1 to
13,050 and at four phases within a group, with random MAC gaps; the peak
fill at the lag limit did not rise above the figures given. The overflow
windows were also swept with the committed testbench (runs skew40 and
skew80 lie inside them).

3 Not checked
=============

The four rx clocks ran at one phase in the testbench, so the figures may
move by about one word with other phases. No frequency offset between the
rx clocks, no gate-level or SDF timing of the reset paths, and no sign-off,
synthesis or layout run was part of RV1.
