.. ============================================================================
.. SF1.rst
.. make signoff from a clean checkout
.. ============================================================================

==========================================
SF1, both levels, make signoff
==========================================

1 Run
=====

``make signoff THREADS=8`` ran in a fresh clone of the repository at the
commit that records ST2's figures, with an empty build folder. It removed
and rebuilt both levels from the RTL to GDS, ran the sign-off command on the
partition and then on the top, and then ran the project's own checks on the
final databases. It took 92 minutes and ended with exit status 0. The
rebuilt partition's DEF was byte-equal to that of R5.

2 Sign-off
==========

Both levels passed. The last lines of each run were:

::

    PASS  mutants      2 of 2 items passed, 1048 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_mre_per_s=114.08 synth_cells=23902 die_area_um2=8098.5 cell_area_um2=4853.3
             power_mw=8.237 setup_slack_ns=0.004314 hold_slack_ns=0.004106
    SIGNOFF PASS dmp_part: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

    PASS  crossings    12 of 12 items passed, 877 s
    PASS  mutants      2 of 2 items passed, 2032 s
    PASS  slack        45 of 45 items passed, 2455 s
    PASS  constrained  19 of 19 items passed, 3300 s
    PASS  ir           2 of 2 items passed, 4113 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_mre_per_s=114.08 synth_cells=28836 die_area_um2=1.3518e+05 cell_area_um2=6135.2
             power_mw=109.1 setup_slack_ns=0.040662 hold_slack_ns=0.009889
    SIGNOFF PASS dmp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

3 Own checks
============

Every own check passed:

::

    PASS scan_shift dmp_part final: 8 chains of 873 to 874 flip-flops, 200 or more bits each
    PASS scan_shift dmp_top final: 40 chains of 873 to 934 flip-flops, 200 or more bits each
    PASS utilization dmp_part scan_swap: cells 58.0% of 7703.8 um2 of core (outline target 58% within 1 point)
    PASS hold_cells dmp_part final: 1571 cells, 129.7 um2, 2.67% of 4853.3 um2 of standard cells (limit 8%)
    PASS hold_cells dmp_top final: 8505 cells, 542.8 um2, 8.85% of 6135.2 um2 of standard cells (limit 10%)
    PASS slvt_share dmp_top final: 4607 of 42417 cells, 10.9% (limit 32%)
    PASS xprop final-netlist: 0 unknown of 198527 control output samples after reset, ring frame returned
    PASS latency: worst 33 core cycles (limit 40), typical 29, best 29, over 9828 REs
    PASS flat_timing func final: worst setup 16.4 ps (SS), worst hold 5.6 ps (FF)
    PASS flat_timing shift final: worst setup 1935.6 ps (SS), worst hold 5.6 ps (FF)

4 Open
======

The twelve testbench runs took 117 to 120 s against the 40 s target, which
stands in signoff/pending. Mutants that survived in the top's draws: the
saturation of a partition's LOSS_COUNT, the estimate port's last_data and
need_read, psum's sum_mismatch and a one-cycle late rx reset event. In the
partition's draws: the FIFO's busy flag, a clock mux's scan input, the
matched filter's start_operand reset, the ring node's frame capture, the
estimate port's cmd_group and last_data reset, LOSS_COUNT saturation and
loss_q's reset. The DRC deck ran on a sample of each die's windows, and the
RTL check rests 28 partition compare points on random cycles, as the
command's notes say. A loss confined to a symbol's last group is flagged on
the packets but not counted, against section 6.3 of the interface
specification, and no testbench run covers it.
