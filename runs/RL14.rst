.. ============================================================================
.. RL14.rst
.. Release 1.5: the 60 MHz-carrier derivative
.. ============================================================================

=====================================================================
RL14, release 1.5: the derivative, signed off with a flat-timing miss
=====================================================================

1 Run
=====

RL14 ran the sign-off of the derivative with the release bars on the
layouts that FX1 built in a fresh clone of 0563172 (``make DERIVATIVE=c60
THREADS=8 ROUTE_THREADS=8 part-route top-route``). The clone moved forward
to 79abbb4, which changed no input of a layout stage, and the partition's
steps ran first:

::

    make DERIVATIVE=c60 THREADS=8 ROUTE_THREADS=8 PART_RUN=RL14 TOP_RUN=RL14 SIGNOFF_FLAGS=--release \
        build/dmp_part_c60/ci/rtl.ok top-proof signoff-part                (79abbb4)

The top's figures had been recorded (79abbb4) by a run that began before
any whole run of the derivative's partition had passed, so its power
counted no partition (74.77 mW). Once the partition passed, ``signoff run
signoff/dmp_top_c60.toml --record --only power`` in the same clone wrote
97.742 mW, with the four partitions at the 5.744 mW of their own run, and
the clone moved to a3596f0 for the top's run and the own checks:

::

    make DERIVATIVE=c60 THREADS=8 ROUTE_THREADS=8 PART_RUN=RL14 TOP_RUN=RL14 SIGNOFF_FLAGS=--release signoff-top   (a3596f0)
    make DERIVATIVE=c60 THREADS=8 ROUTE_THREADS=8 PART_RUN=RL14 TOP_RUN=RL14 checks PART_STAGE=final TOP_STAGE=final
    make DERIVATIVE=c60 THREADS=8 ROUTE_THREADS=8 PART_RUN=RL14 TOP_RUN=RL14 views

The partition's first release run, started at 11:55 UTC on 2026-12-26
beside the block's and revision's top runs, was ended at 12:17 together
with the grade's, which shared its process group; it was started again at
12:48 and ended at 13:24. The top's run held the lock file from 13:39:06.

2 Partition
===========

Every check passed:

::

    PASS  mutants      2 of 2 items passed, 2137 s
            survivor 3 (all): rtl/dmp_est_port.v:112: u_est_port.read_pending stuck at 1 ...
            survivor 7 (all): rtl/dmp_ingress_fifo.v:387: u_fifo.busy stuck at 0
            survivor 91, 96, 98, 101, 104, 109 (control)
    SIGNOFF PASS dmp_part_c60: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The draw on the 1.5 RTL caught 14 of 20 control mutants (70%, exactly the
bar) and 28 of 30 others. Its mutant 95, FIFO entry 13 loaded whenever the
write pointer is there, was caught by the workload run's full-FIFO case,
as the block's 96 was. The survivors are described in block specification
9.4.

The figures are given in the following table, beside release 1.3's (RL7).

=============================  ==============  ==============
Figure                         RL7 (1.3)       RL14 (1.5)
=============================  ==============  ==============
Cells at synthesis             19,737          21,905
Setup, worst (func SS)         +20.1 ps        +5.9 ps
Hold, worst (func FF)          +2.4 ps         +0.4 ps
Workload power                 5.72 mW         5.744 mW
IR drop, VDD / VSS             0.32% / 0.27%   0.32% / 0.32%
Coverage, lines / branches     not recorded    99.3% / 98.9%
Mutants, all / control         28 / 13 of      28 / 14 of
                               30 / 20         30 / 20
Workload throughput            57.03 M RE/s    56.96 M RE/s
=============================  ==============  ==============

3 Top
=====

The top's run held the lock file from 13:39:06 and passed every check, the
levels check on the partition's PASS and the record check against the
power recorded in a3596f0:

::

    PASS  levels       1 of 1 items passed
            dmp_part: build/signoff/dmp_part_c60/report.json says PASS
    PASS  record       16 of 16 items passed
    SIGNOFF PASS dmp_top_c60: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures are given in the following table, beside release 1.3's.

=============================  ==============  ==============
Figure                         RL7 (1.3)       RL14 (1.5)
=============================  ==============  ==============
Cells at synthesis             28,717          29,399
Setup, worst (func SS)         +19.7 ps        +29.2 ps
Hold, worst (FF)               +2.3 ps         +2.2 ps
Workload power, partitions in  97.36 mW        97.74 mW
IR drop, VDD / VSS             1.07% / 1.04%   1.07% / 1.08%
Clock latency, skew (SS)       not recorded    422.4, 55.8 ps
Coverage, lines / branches     not recorded    99.5% / 99.0%
Mutants, all / control         27 / 16 of      27 / 16 of
                               30 / 20         30 / 20
=============================  ==============  ==============

The sign-off command times the top with the partitions through their
Liberty views, not flat.

4 Own checks and views
======================

``make DERIVATIVE=c60 checks`` failed on two items. The partition's
utilization is listed in the pending list. Flat timing of both levels
misses its func setup target by 35.0 ps at SS, on one path that the
sign-off command's view-based timing does not see:

::

    FAIL utilization dmp_part scan_swap: cells 65.9% of 6510.1 um2 of core (at most 59%, the outline's 58% and 1 point)
    FAIL flat_timing func final: worst setup -35.0 ps (SS), worst hold 6.1 ps (FF), ...
    PASS flat_timing shift final: worst setup 1879.5 ps (SS), worst hold 6.1 ps (FF), ...
    PASS hold_cells dmp_top final: 4452 cells, 318.6 um2, 5.34% of 5971.1 um2 of standard cells, spares aside (limit 10%)
    PASS slvt_share dmp_top final: 3602 of 39112 cells, 9.2% (limit 32%)
    PASS xprop final-netlist: 0 unknown of 198527 control output samples after reset, ring frame returned
    PASS latency: worst 27 core cycles (limit 40), typical 23, best 23, over 5832 REs, MF_LANES 1, CARRIER_PRB 162

The failing path is the reset bound of the top's SDC (set_max_delay of one
core period, 889 ps, from each reset port, read as a recovery check): from
core_rst_n to the first stage of partition 3's rx reset synchronizer. At the
top the net runs through 20 buffers of repair (load_slew and rebuffer
cells, 659 ps to the partition's pin); inside the partition it passes 9
buffers of hold repair and one AND gate (294 ps), for an arrival of 953.3 ps
against 918.4 ps required. The next path, the same net to another stage of
partition 3's synchronizers, misses by 34.9 ps. Every other group meets
setup with at least 168 ps at SS. The sign-off command times the partition
through its Liberty view and found the path met; the view's arc from
core_rst_n was not compared with the flat path. By reasoning, a late
release at this synchronizer delays partition 3's rx side by a cycle,
which the synchronizer takes, but the bound is the design's and the miss
stands open. It was not repaired in this release.

``make DERIVATIVE=c60 views`` wrote 35 files with their manifest (runs
RL14), and every view names its level. The comparison of the views with
flat timing did not run, since the flat func timing of the hand-off
netlists fails on the same path (-35.0 ps).

5 Not done
==========

The flat-timing miss was not repaired, and the views were not compared
with flat timing. The top's record of 79abbb4 was taken by a run whose
routing check was ended by the out-of-memory killer; RL14's routing check
passed.
