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

The first three release runs did not finish. The first two were ended by
the out-of-memory killer, and the third had passed 21 checks and was in
the routing check at 22:32 UTC on 2026-12-26, when every run on the machine
was stopped. The fourth ran beside the derivative's top record and release
runs only, at 6 threads each, in a clone of
a8c47a7 whose build folder held the layouts and the partition's release
report of a9c017f (a8c47a7 changes no input of the grade's layout stages),
from 23:30 to 01:34 UTC:

::

    make GRADE=1250 THREADS=6 ROUTE_THREADS=6 PART_RUN=RL18 TOP_RUN=RL18 SIGNOFF_FLAGS=--release signoff-top

    PASS  mutants      2 of 2 items passed, 4188 s
    PASS  slack        45 of 45 items passed, 4706 s
    PASS  ir           2 of 2 items passed, 7186 s
    PASS  routing      5 of 5 items passed, 7420 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dmp_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=============================  ==============  ==============
Figure                         RL13            RL18
=============================  ==============  ==============
Setup, worst (func SS)         +23.9 ps        +22.2 ps
Hold, worst (func FF)          +3.7 ps         +3.2 ps
Workload power                 115.59 mW       107.93 mW
IR drop, VDD / VSS             1.21% (worst)   1.07% / 1.05%
Coverage, lines / branches     not recorded    99.8% / 99.4%
Mutants, all / control         not recorded    28 / 16 of
                                               30 / 20
Testbench time, twelve runs    not recorded    194 s
=============================  ==============  ==============

CI ran ``.ci/run`` in a clean clone of 8374081 with an empty HOME (CI15):
22 steps passed, none listed, none failed, in 1,598 s beside the
derivative's top release run.

5 Result
========

The 1.25 GHz grade of release 1.5 is signed off: both levels pass the
sign-off command with the release bars, and every own check, the views'
comparison with flat timing and the drop-in comparison with the block
pass. The testbench's 194 s against 40 s stays listed (``bench_time``).
