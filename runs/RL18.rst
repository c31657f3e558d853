.. ============================================================================
.. RL18.rst
.. Release 1.5, second layouts: the 1.25 GHz grade
.. ============================================================================

==========================================================
RL18, release 1.5: the 1.25 GHz grade on its second layout
==========================================================

1 Run
=====

RL13 had failed the grade's top on its record alone (456 excepted
endpoints against the 440 of release 1.2), and its partition missed the
utilization target as the block's did. RL18 rebuilt the grade in a fresh
clone of a9c017f at its release thread count and judged it as RL15 judged
the block:

::

    make GRADE=1250 THREADS=6 ROUTE_THREADS=6 SIGNOFF_FLAGS="--release --record" signoff          (a9c017f)
    signoff run signoff/dmp_part_1250.toml ... -j 6 --record --only size,placement,routing,power,constrained,exceptions,slack,sdc,bench
    make GRADE=1250 ... PART_RUN=RL18 TOP_RUN=RL18 SIGNOFF_FLAGS=--release signoff-part
    signoff run signoff/dmp_top_1250.toml ... -j 6 --record --only size,placement,routing,power,constrained,exceptions,slack,sdc,bench
    make GRADE=1250 ... PART_RUN=RL18 TOP_RUN=RL18 SIGNOFF_FLAGS=--release signoff-top

The top's record run passed all nine of its checks and wrote 14 figures,
among them 456 excepted endpoints. Its release run was ended twice by the
out-of-memory killer (at 20:15 and 20:59 UTC, beside the block's and the
revision's top runs; it ran as the first victim) and was started a third
time at 21:13, once the block's top run had ended.

2 Partition
===========

::

    PASS  mutants      2 of 2 items passed, 4253 s
    SIGNOFF PASS dmp_part_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

=============================  ==============  ==============
Figure                         RL13            RL18
=============================  ==============  ==============
Cells at synthesis             25,574          25,047
Setup, worst (func SS)         +20.0 ps        +18.1 ps
Hold, worst (func FF)          +3.8 ps         +3.3 ps
Workload power                 8.523 mW        6.421 mW
IR drop, VDD / VSS             not recorded    0.29% / 0.30%
Mutants, all / control         not recorded    28 / 14 of
                                               30 / 20
=============================  ==============  ==============

3 Own checks, views and drop-in
===============================

``make checks`` passed every own check: the partition fills 58.7% of its
core before placement, hold-fix cells take 2.17% of the partition and 5.46%
of the top, SLVT 22.3% of the top's cells, and flat timing reads func setup
+14.2 ps at SS and hold +3.7 ps at FF (shift hold +2.6 ps). The views read
within 2.0 ps of flat timing for hold and 1.5 ps for setup, with no
boundary row of negative flat slack. ``make GRADE=1250 dropin-check
DROPIN_BLOCK=/var/cache/offshore-dmp/r_blk/build`` passed against RL15 at
both stages of both levels.

4 Top
=====

The top's record run gave setup +22.2 ps at SS, hold +3.2 ps at FF and a
workload power of 107.93 mW with the partitions.

The third release run had passed 21 checks by 22:32 UTC (lock, size,
structure, design, equiv, bench, coverage, rtl, lvs, gatesim, grid,
placement, crossings, power, electrical, parasitics, slack, corners, drc,
mutants and ir), with the routing check on the rule deck's first tile, and
had not ended when this record was written, so the grade is not signed
off. Its result is not known.
