.. ============================================================================
.. SP1.rst
.. First whole sign-off run of the partition
.. ============================================================================

==========================================
SP1, partition, whole sign-off run
==========================================

1 Result
========

``signoff run signoff/dmp_part.toml -j 8 --record`` ran every check on the
routed partition of R4 in 21 minutes. It ended SIGNOFF FAIL with 24 checks
passed and two failed, both on the configuration rather than the layout:

::

    FAIL  structure    6 of 7 items passed, 26 s
            fail listed: 1 [[allow]] names that match no finding: unread_input scan_in
    FAIL  crossings    9 of 10 items passed, 135 s
            fail unlisted/func: 2 crossings with no [[crossing]] entry: part_id_q[1] (core_clk) to u_part_id_sync1.sync_q[0] (ring_clk).
    PASS  slack        39 of 39 items passed, 109 s
    PASS  gatesim      22 of 22 items passed, 1069 s
    PASS  mutants      2 of 2 items passed, 1272 s
    PASS  coverage     3 of 3 items passed, 490 s
    figures: bench_mre_per_s=114.08 synth_cells=23902 die_area_um2=8098.5 cell_area_um2=4850.5
             power_mw=8.2333 setup_slack_ns=0.003344 hold_slack_ns=0.00473

The figures went to runs/signoff.csv.

2 Cause and fix
===============

The ``[[allow]]`` entry for an unread scan_in dated from before the chains
were stitched; the routed netlist reads every scan input, so the entry was
removed. The partition number is a strap that is registered in core_clk and
synchronized into ring_clk for the ID register, so it was listed as a
synchronizer crossing. Neither change touches the layout. The run that
confirms both has not been made.

3 Notes
=======

The bench's ten runs took 129 s against a 40 s target. The DRC deck ran on 36
of the die's 96 windows. The RTL check rests 28 of 21,247 compare points
(DMRS estimator products) on 20,000 random cycles rather than a proof.
Mutant survivors that the bars allow stand in the run's mutants.csv:
read_pending and need_read of the estimate port, the FIFO's busy flag, a clock
gate input stuck at 0, the saturation of LOSS_COUNT and four others.
