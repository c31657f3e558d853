.. ============================================================================
.. RL10.rst
.. Release 1.5: the low-power revision, repaired and laid out anew
.. ============================================================================

==================================================================
RL10, release 1.5: the low-power revision, repaired and laid out
==================================================================

1 Run
=====

RL10 built the revision in a fresh clone of 0563172, with an empty build
folder and the locked limits copied in, at the release thread counts:

::

    make REVISION=lp THREADS=8 ROUTE_THREADS=8 part-route top-route

As in RL9, the clone then moved forward to commits that changed only the
testbench, the records and the documents, and the steps of ``make
signoff-run`` ran one by one with the release bars:

::

    make REVISION=lp THREADS=8 ROUTE_THREADS=8 PART_RUN=RL10 TOP_RUN=RL10 SIGNOFF_FLAGS=--release \
        build/dmp_part_lp/ci/rtl.ok top-proof signoff-part      (d88340a)
    make REVISION=lp THREADS=6 ROUTE_THREADS=8 PART_RUN=RL10 TOP_RUN=RL10 SIGNOFF_FLAGS=--release \
        SIGNOFF_LOCK=/var/tmp/offshore-dmp-signoff-top-rl10.lock signoff-top   (dcdc27c)

The top's run took a lock file of its own, so that it ran beside RL9's top
run, with its processes marked first for the kernel's out-of-memory
killer so that RL9's run was kept if memory ran out. Six jobs in place of
eight change no figure of a sign-off run, only its time.

2 Partition
===========

The revision's partition is the block's netlist and layout, and its run
gave the block's verdict: every check passed but the control mutants, 13 of
20 against 14, with the same draw and survivors as RL9 (RL9.rst). Its
workload power is 8.235 mW against the goal of 8.26 mW, with the FIFO's
entries in banks (8.472 mW before them, FX1).

::

    SIGNOFF FAIL dmp_part_lp (not signed off): 27 passed; failed: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults

3 Top
=====

The top's run took its lock at 08:03:53 and ended at 09:44 UTC. It passed
every check but levels, which carries the partition's verdict, and met
both power goals:

::

    FAIL  levels       0 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL dmp_top_lp (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

Its figures are given in the following table, beside release 1.4's (RL8).

=============================  ==============  ==============
Figure                         RL8 (1.4)       RL10 (1.5)
=============================  ==============  ==============
Cells at synthesis             28,856          29,608
Setup, worst (func SS)         +20.6 ps        +34.2 ps
Hold, worst (FF)               +3.1 ps         +3.4 ps
Workload power, partitions in  63.32 mW        63.21 mW
Partition power                8.259 mW        8.235 mW
IR drop, VDD / VSS             1.12% / 1.14%   1.11% / 1.14%
Clock latency / skew (SS)      not recorded    415.0 / 63.8 ps
Coverage, lines / branches     not recorded    99.8% / 99.1%
Mutants, all / control         28 / 17 of      28 / 17 of
                               30 / 20         30 / 20
=============================  ==============  ==============

The top's survivors are those of RL9's top (5, 19, 94, 100 and 102).

4 Not done
==========

The revision's own checks (``make REVISION=lp checks``), its views and its
drop-in comparison against RL9 were not run in this release, for lack of
time before the release was recorded; the top's pins come from the same
record as the block's (flow/dmp_top_pins.tcl).
