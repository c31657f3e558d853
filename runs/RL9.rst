.. ============================================================================
.. RL9.rst
.. Release 1.5: the block, repaired and laid out anew
.. ============================================================================

====================================================
RL9, release 1.5: the block, repaired and laid out
====================================================

1 Run
=====

RL9 built the block in a fresh clone of 0563172, with an empty build folder
and the locked limits copied in (the copy left the clone unchanged), at the
release thread counts:

::

    make THREADS=8 ROUTE_THREADS=8 part-route top-route

The clone then moved forward to each commit below, which changed only the
testbench, the records and the documents, and no input of a layout stage;
the stages' content stamps kept every database. The steps of ``make
signoff-run`` ran one by one with the release bars:

::

    make THREADS=8 ROUTE_THREADS=8 PART_RUN=RL9 TOP_RUN=RL9 SIGNOFF_FLAGS=--release \
        build/dmp_part/ci/rtl.ok top-proof signoff-part        (d88340a)
    make THREADS=8 ROUTE_THREADS=8 PART_RUN=RL9 TOP_RUN=RL9 SIGNOFF_FLAGS=--release \
        signoff-top                                             (7ed6b08)
    make THREADS=4 PART_RUN=RL9 TOP_RUN=RL9 checks PART_STAGE=final TOP_STAGE=final

The partition's run ended at 07:40 UTC on 2026-12-26, after 52 minutes
beside the revision's partition run and three record runs. The top's run
held the lock file from 07:45:05 and ended at 09:21, beside the revision's
top run (RL10). The own checks ran beside it, and ``make views`` after
them.

2 Partition
===========

Both RTL proofs gave EQUIVALENT. The partition's run failed on one check:

::

    FAIL  mutants      1 of 2 items passed, 3091 s
            fail control: 65 % (at least 70), 13 of 20 caught (2 others proved equivalent)
    SIGNOFF FAIL dmp_part (not signed off): 27 passed; failed: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The FIFO of 48 entries changed the draw. Six of the seven control survivors
are those of block specification 9.3 under new numbers, and the seventh
(96) writes FIFO entry 13 whenever the write pointer is there, which shows
only in a FIFO that is exactly full while its stream pauses (section 9.3).
The all draw caught 29 of 30. Every other check passed. Its figures are
given in the following table, beside release 1.0's (RL1).

=============================  ==============  ==============
Figure                         RL1 (1.0)       RL9 (1.5)
=============================  ==============  ==============
Cells at synthesis             23,902          25,574
Registers                      7,001           8,052
Cell area, routed              4,918.1 um2     5,448.1 um2
Utilization, routed            64.2%           71.1%
Setup, worst (func SS)         +4.6 ps         +5.9 ps
Hold, worst (func FF)          +5.0 ps         +2.7 ps
Workload power                 8.259 mW        8.235 mW
IR drop, VDD / VSS             0.32% / 0.24%   0.29% / 0.28%
Wire length                    127,384 um      143,835 um
Router violations, DRC         0, 0            0, 0
Coverage, lines / branches     not recorded    100% / 99.4%
Mutants, all / control         29 / 14 of      29 / 13 of
                               30 / 20         30 / 20
Bench runs on the RTL          138 to 158 s    160 s
=============================  ==============  ==============

3 Top
=====

The top's run passed every check but two:

::

    FAIL  levels       0 of 1 items passed, 0 s
            fail dmp_part: build/signoff/dmp_part/report.json says FAIL
    FAIL  record       15 of 16 items passed, 0 s
            fail power_mw: 109.24, recorded as 76.299 (within 1.53)
    SIGNOFF FAIL dmp_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

The levels check carries the partition's failed mutants. The record check
failed on the power figure alone, and through the project's own step: the
top's figures were recorded (7ed6b08) by a run that began before the
partition's run had written its report, so that run counted no partition
(76.30 mW). The release run counted the four partitions at the 8.235 mW of
their own run, which gives 109.24 mW, and its power, IR drop and goals
checks passed. After the top's run, ``signoff run signoff/dmp_top.toml
--only power --record`` in the same clone, with the partition's report
present, recorded 109.24 mW, and the project's record now holds it, so that
the next release run of the top holds it to that figure. Its figures are
given in the following table, beside release 1.0's.

=============================  ==============  ==============
Figure                         RL1 (1.0)       RL9 (1.5)
=============================  ==============  ==============
Cells at synthesis             28,727          28,887
Setup, worst (func SS)         +32.0 ps        +34.4 ps
Hold, worst (FF)               +3.5 ps         +2.9 ps
Workload power, partitions in  109.27 mW       109.24 mW
IR drop, VDD / VSS             1.14% / 1.17%   1.14% / 1.17%
Clock latency / skew (SS)      not recorded    401.7 / 71.8 ps
Router violations, DRC         0, 0            0, 0
Coverage, lines / branches     not recorded    99.8% / 99.4%
Mutants, all / control         28 / 17 of      28 / 17 of
                               30 / 20         30 / 20
=============================  ==============  ==============

The top's survivors are 5 and 19 of the all draw (a partition's LOSS_COUNT
stop, the estimate port's last_data held at 0) and 94, 100 and 102 of the
control draw (a partition's estimate read request held at 0, psum's
sum_mismatch held at 0, and the rx reset event inverted), the numbers of
the top's rows of block specification 9.3. This run did not check again
that mutant 94 is the change that section 9.3 describes.

4 Own checks and views
======================

Every own check passed but the partition's utilization, which stands in the
pending list:

::

    FAIL utilization dmp_part scan_swap: cells 64.5% of 7703.8 um2 of core (at most 59%, the outline's 58% and 1 point)
    PASS hold_cells dmp_part final: 1733 cells, 142.1 um2, 2.63% of 5394.6 um2 of standard cells, spares aside (limit 8%)
    PASS hold_cells dmp_top final: 3890 cells, 260.9 um2, 4.44% of 5870.3 um2 of standard cells, spares aside (limit 10%)
    PASS slvt_share dmp_top final: 4089 of 38007 cells, 10.8% (limit 32%)
    PASS scan_shift dmp_top final: 40 chains of 933 to 1006 flip-flops, 200 or more bits each, length and inversion as recorded
    PASS xprop final-netlist: 0 unknown of 198527 control output samples after reset, ring frame returned
    PASS latency: worst 33 core cycles (limit 40), typical 29, best 29, over 9828 REs, MF_LANES 2, CARRIER_PRB 273
    PASS flat_timing func final: worst setup 23.4 ps (SS), worst hold 2.6 ps (FF)
    PASS flat_timing shift final: worst setup 1964.4 ps (SS), worst hold 2.6 ps (FF)

``make views`` wrote 43 files with their manifest (runs RL9), and the views
read within 3.0 ps of flat timing in every class, so a chip that times the
block on its views keeps 3.0 ps.

5 CI
====

CI12 ran ``.ci/run`` in a clean clone of b425377 with an empty HOME on the
machine beside RL9 and RL10, niced, and passed in 3,156 s: 21 steps passed
and two failed as listed misses (unit_egress and floorplan_utilization).
The time, far over the 20-minute aim, reflects the release runs beside it.

6 Not done
==========

The hold and SLVT figures of the record are the flow's and the own checks';
the clock figures of ``make top-clocks`` were not run.
