.. ============================================================================
.. RL11.rst
.. Release 1.5: the block signed off
.. ============================================================================

=======================================
RL11, release 1.5: the block signed off
=======================================

1 Run
=====

RL11 ran the sign-off of the block with the release bars on RL9's layouts.
RL9's clone (a fresh clone of 0563172 built with ``make THREADS=8
ROUTE_THREADS=8 part-route top-route``) moved forward to e280ad7, which
changed the testbench, the pending list and the documents and no input of
a layout stage, so the stages' content stamps kept every database. The
whole of ``make signoff-run`` then ran as one command:

::

    make THREADS=8 ROUTE_THREADS=8 PART_RUN=RL11 TOP_RUN=RL11 SIGNOFF_FLAGS=--release signoff-run

It started at 10:27 UTC on 2026-12-26. The partition's run ended at 11:05,
and the top's run held the lock file from 11:05:49 to about 12:45, beside
the revision's release run (RL12) and the grade's and derivative's record
runs. The own checks and the views followed.

The change since RL9 is one case of the workload run (e280ad7): in six data
symbols the MAC holds fh_tready, the data commands stop, and the four
streams stop together when every ingress FIFO holds exactly its 48 words,
with the oldest word in entries 35, 13, 47, 0, 27 and 30, until the top
takes groups again. A probe of the FIFOs, in a copy of the bench at that
commit, saw 48 words held with the write side full and idle at each event,
and no overrun, at the block's and the derivative's pacing.

2 Partition
===========

Every check passed:

::

    PASS  mutants      2 of 2 items passed, 2275 s
            survivor 7 (all): rtl/dmp_ingress_fifo.v:387: u_fifo.busy stuck at 0
            survivor 91, 97, 101, 104, 109, 111 (control)
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dmp_part: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The control draw caught 14 of 20 (70%, the bar) and the all draw 29 of 30.
Mutant 96, which loads FIFO entry 13 whenever the write pointer is there,
is now caught by the workload run (``test=workload,seed=1`` in the
mutants report). The six control survivors are those of block
specification 9.3. The catch stands exactly at the bar, so a change of the
partition's RTL that adds one unreachable mutant to the draw misses it
again.

The figures are given in the following table, beside RL9's.

=============================  ==============  ==============
Figure                         RL9             RL11
=============================  ==============  ==============
Cells at synthesis             25,574          25,574
Setup, worst (func SS)         +5.9 ps         +5.9 ps
Hold, worst (func FF)          +2.7 ps         +2.7 ps
Workload power                 8.235 mW        8.228 mW
IR drop, VDD / VSS             0.29% / 0.28%   0.29% / 0.28%
Coverage, lines / branches     100% / 99.4%    100% / 99.4%
Mutants, all / control         29 / 13 of      29 / 14 of
                               30 / 20         30 / 20
Workload throughput            114.08 M RE/s   113.90 M RE/s
Bench runs on the RTL          160 s           138 s
=============================  ==============  ==============

The workload's six holds move its throughput and its power by less than
0.2%.

3 Top
=====

Every check passed, the levels check on the partition's PASS and the
record check against the power recorded in 112615c:

::

    PASS  levels       1 of 1 items passed
            dmp_part: build/signoff/dmp_part/report.json says PASS
    PASS  record       16 of 16 items passed
    SIGNOFF PASS dmp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures are given in the following table, beside RL9's.

=============================  ==============  ==============
Figure                         RL9             RL11
=============================  ==============  ==============
Cells at synthesis             28,887          28,887
Setup, worst (func SS)         +34.4 ps        +34.4 ps
Hold, worst (FF)               +2.9 ps         +2.9 ps
Workload power, partitions in  109.24 mW       109.21 mW
IR drop, VDD / VSS             1.14% / 1.17%   1.14% / 1.17%
Clock latency / skew (SS)      401.7, 71.8 ps  401.7, 71.8 ps
Coverage, lines / branches     99.8% / 99.4%   99.8% / 99.4%
Mutants, all / control         28 / 17 of      28 / 17 of
                               30 / 20         30 / 20
=============================  ==============  ==============

4 Own checks and views
======================

``make checks`` gave RL9's results. Every own check passed but the
partition's utilization, which stands in the pending list:

::

    FAIL utilization dmp_part scan_swap: cells 64.5% of 7703.8 um2 of core (at most 59%, the outline's 58% and 1 point)
    PASS hold_cells dmp_top final: 3890 cells, 260.9 um2, 4.44% of 5870.3 um2 of standard cells, spares aside (limit 10%)
    PASS xprop final-netlist: 0 unknown of 198527 control output samples after reset, ring frame returned
    PASS latency: worst 33 core cycles (limit 40), typical 29, best 29, over 9828 REs, MF_LANES 2, CARRIER_PRB 273
    PASS flat_timing func final: worst setup 23.4 ps (SS), worst hold 2.6 ps (FF), ...
    PASS flat_timing shift final: worst setup 1964.4 ps (SS), worst hold 2.6 ps (FF), ...

``make views`` wrote 43 files with their manifest (runs RL11), and the
views read within 3.0 ps of flat timing in every class, with no boundary
row of negative flat slack.

5 Not done
==========

CI was not run on this commit before it was recorded. The clock figures of
``make top-clocks`` were not run.
