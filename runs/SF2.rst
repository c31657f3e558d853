.. ============================================================================
.. SF2.rst
.. make signoff from a clean checkout, ended by the session before the top
.. passed
.. ============================================================================

============================================
SF2, both levels, make signoff (ended early)
============================================

1 Run
=====

``make signoff THREADS=8 ROUTE_THREADS=8 PART_RUN=SF2 TOP_RUN=SF2`` ran in
a fresh clone of the repository at commit 93aaf06, which records the
partition's sign-off figures of SR3. The clone was brought forward with
``git pull --ff-only`` to de87774 while the partition's sign-off run went
on; the commits between change only the documents and the top's rows of
``runs/signoff.csv``, which the top's run then read. It started at 21:36
UTC on 2026-12-23.

2 Result
========

The partition passed:

::

    SIGNOFF PASS dmp_part: 28 passed

with mutants 29 of 30 in the draw "all" (96.7%) and 14 of 20 in the draw
"control" (70.0%), line coverage 100% and branch coverage 99.7%, static IR
drop 0.315%, power 8.259 mW, setup +4.6 ps, hold +5.0 ps and the record
check 16 of 16.

The top's run had passed lock, size, structure, design, equiv, coverage,
bench, crossings, rtl, gatesim, power, mutants, lvs, grid and drc when the
session ended, about 76 minutes after the start. The end of the session
stopped the run, and the machine was replaced before the next session, so
the top's remaining checks (placement, slack, routing, ir, clocks and the
rest), the own checks and ``make views`` of this run never ran, and its
logs are lost. The figures above were read from the run's log while it
went on.

3 What came after
=================

The release run RL1 repeats the whole of SF2 from a clean checkout, with
the release bars.
