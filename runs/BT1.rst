.. ============================================================================
.. BT1.rst
.. Testbench time of the twelve runs
.. ============================================================================

==========================================
BT1, testbench time
==========================================

1 Measurement
=============

The bench check of the sign-off command was run twice on the commit of the
outline goals (65dcde6), with ``signoff run signoff/dmp_top.toml --only
bench -j 2``, once as a baseline and once as a repeat on the same binary.
The build took 53 s (elaboration 8 s, Verilator 8 s, C++ 37 s), which the
40 s guidance does not count. The wall time of each run, from its log, is
given in the following table beside that of SF1.

=================  =======  =========  =======  =======  =======
Run                Symbols  Simulated  SF1      BT1      Repeat
=================  =======  =========  =======  =======  =======
pkt1               2        65 us      3.9 s    6.6 s    3.8 s
skew16             3        85 us      4.3 s    5.8 s    4.4 s
stall              3        88 us      4.6 s    5.0 s    7.0 s
skew8              3        85 us      6.1 s    7.2 s    6.7 s
reset_core         5        145 us     6.9 s    7.0 s    7.3 s
reset_fh_ring      3        85 us      4.4 s    5.7 s    5.0 s
reset_rx           8        218 us     11.9 s   13.6 s   13.3 s
mixed              10       319 us     18.9 s   20.4 s   19.5 s
corners            3        85 us      2.9 s    3.2 s    3.1 s
drop               4        111 us     8.5 s    9.0 s    10.5 s
reset_sweep        9        284 us     13.5 s   13.8 s   17.8 s
workload           14       378 us     34.0 s   37.7 s   42.7 s
All                67       1,953 us   119.7 s  134.9 s  141.2 s
=================  =======  =========  =======  =======  =======

The same binary varied by up to 40% in a single run and 5% in the sum,
because the machine was shared with layout runs.

2 Where the time goes
=====================

Every symbol is a whole carrier of 13,105 words at rx_clk, 26.66 us, and the
67 symbols make 1,786 us of the 1,953 us simulated. Idle, with no sample
flowing, the bench simulates about 36 us a second, because the four rx
clocks, core_clk, fh_clk and ring_clk give about 4,200 time steps a
microsecond. The twelve runs therefore cannot take less than about 54 s,
and the workload alone less than about 10.5 s.

A profile of the workload run puts 37% of the time in the partitions' 4:2
compressor rows of the matched filter, 26% in the rest of the partitions
and 18% in the evaluation of about 440 triggers, almost all of them gated
clocks. The testbench's own processes take 5 to 8%, reading the cases
about 1.5 s over the twelve runs, and the register sequences over the ring
about 1.5 s.

3 Result
========

Every symbol of every run carries an event, a recovery or a check that
nothing of it comes out, so no symbol can be dropped without losing a
check. The candidates that keep every check saved 0.1 to 1.5 s each
(shorter quiet windows, fewer input pauses in the mixed run, lighter
trigger code), less than the spread between two runs, and none was taken.
The testbench time stays open in ``signoff/pending`` at 120 to 141 s.

4 Not checked
=============

Instruction counts, which would be free of the machine's load, were not
taken. The gate-level and mutant checks, which repeat the runs, were not
timed here.
