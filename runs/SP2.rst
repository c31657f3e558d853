.. ============================================================================
.. SP2.rst
.. Whole sign-off run of the partition on R5
.. ============================================================================

==========================================
SP2, partition, whole sign-off run
==========================================

1 Result
========

``signoff run signoff/dmp_part.toml -j 6 --record`` ran every check on the
layout of R5, from a checkout of the commit that carries R5's constraints,
in 25 minutes. It ended SIGNOFF PASS:

::

    PASS  slack        39 of 39 items passed, 93 s
    PASS  clocks       16 of 16 items passed, 406 s
    PASS  crossings    11 of 11 items passed, 192 s
    PASS  bench        15 of 15 items passed, 431 s
            note: the runs took 106 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 801 s
    PASS  drc          3 of 3 items passed, 829 s
    PASS  rtl          6 of 6 items passed, 852 s
    PASS  power        5 of 5 items passed, 1018 s
    PASS  ir           2 of 2 items passed, 1115 s
    PASS  gatesim      20 of 20 items passed, 1222 s
    PASS  mutants      2 of 2 items passed, 1516 s
    figures: bench_mre_per_s=114.08 synth_cells=23902 die_area_um2=8098.5 cell_area_um2=4853.3
             power_mw=8.237 setup_slack_ns=0.004314 hold_slack_ns=0.004106
    SIGNOFF PASS dmp_part: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The figures went to runs/signoff.csv.

2 Notes
=======

The DRC deck ran on 36 of the die's 96 windows. The RTL check rests 28 of
21,247 compare points (DMRS estimator products) on 20,000 random cycles
rather than a proof. The mutant bars passed with these survivors, which
still need better tests: the estimate port's read_pending and cmd_group and
the reset of last_data, the FIFO's busy flag, a clock mux's scan input stuck
at 0, the matched filter's start_operand reset, the ring node's frame
capture, the saturation of LOSS_COUNT and the reset of loss_q.
