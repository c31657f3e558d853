.. ============================================================================
.. RL6.rst
.. Release 1.2: the 1.25 GHz grade from a clean checkout of 979283a
.. ============================================================================

=========================================
RL6, release 1.2, the 1.25 GHz grade
=========================================

1 Run
=====

``make GRADE=1250 signoff THREADS=6 ROUTE_THREADS=6 PART_RUN=RL6
TOP_RUN=RL6 SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
979283a, with no build folder and with the locked limits beside the clone,
from 01:00 UTC on 2026-12-25, pinned to cores 8 to 14 (``taskset -c
8-14``), beside the block's RL5 on cores 0 to 7 (runs/RL5.rst). It built the
block's partition netlist and 1.1 top synthesis at the block's thread
counts (MD5 ac5d222c... and 7d9a78be..., as in RL2, RL4 and RL5), both
grade levels to GDS, the two sign-off runs under the release bars, the own
checks and the views, and ended at 03:48 UTC with exit status 0 (2 h 48 min
on this machine, of which 35 minutes were the wait below).

Its recipe shell was stopped from 01:07 to 02:20 UTC, so that its top's
sign-off run started only after RL5's top run had given its verdict: two top
runs at once exceeded the machine's memory in RL3. Its partition's sign-off
ran on until 01:45, and the top's run waited from then to 02:20. No check of the sign-off command was left out or
changed.

RL6's final DEFs equal G8's and RL4's: MD5 de7b92dd... (partition) and
1e0ea103... (top).

2 Sign-off
==========

Both grade levels gave SIGNOFF PASS under the release bars, with the lock
compared and every figure compared with runs/signoff.csv (record 16 of 16
at each level):

::

    SIGNOFF PASS dmp_part_1250: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dmp_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    (top)  PASS  levels  1 of 1 items passed: build/signoff/dmp_part_1250/report.json says PASS
    (top)  PASS  slack   45 of 45 items passed, 2829 s
    (top)  PASS  drc     3 of 3 items passed, 3268 s; 276 of the die's 1378 windows

The figures are RL4's:

=============================  ==================  ==================
Figure                         dmp_part_1250       dmp_top_1250
=============================  ==================  ==================
Setup slack, worst              +17.9 ps (func SS)  +31.5 ps (func SS)
Hold slack, worst               +5.4 ps (FF)        +5.6 ps (FF)
Power, workload                 8.69 mW             116.61 mW
Static IR drop, VDD / VSS       0.29% / 0.27%       1.20% / 1.23%
Workload throughput             114.08 M RE/s       114.08 M RE/s
Cell area                       4,994.4 um2         6,023.8 um2
=============================  ==================  ==================

The partition's run took 2,269 s and the top's 4,848 s, at 6 jobs. The
partition's mutants check passed at 93.3% with eight survivors noted
(control terms of u_est_port, u_fifo, u_mf, u_ring_node, u_regs and u_seq);
the top's at 93.3% with six (u_regs.loss_count, u_est_port twice, u_seq,
u_psum, u_fifo).

3 Own checks and views
======================

Every own check passed on the final databases:

::

    PASS scan_shift dmp_part final: 8 chains of 873 to 874 flip-flops, 200 or more bits each, length and inversion as recorded
    PASS scan_shift dmp_top final: 40 chains of 873 to 934 flip-flops, 200 or more bits each, length and inversion as recorded
    PASS utilization dmp_part scan_swap: cells 58.0% of 7703.8 um2 of core (at most 59%, the outline's 58% and 1 point)
    PASS hold_cells dmp_part final: 1321 cells, 107.1 um2, 2.17% of 4940.9 um2 of standard cells, spares aside (limit 8%)
    PASS slvt_share dmp_part final: 0 of 28111 cells, 0.0% (limit 32%)
    PASS hold_cells dmp_top final: 4450 cells, 302.0 um2, 5.07% of 5956.9 um2 of standard cells, spares aside (limit 10%)
    PASS slvt_share dmp_top final: 7728 of 38801 cells, 19.9% (limit 32%)
    PASS spares dmp_top final: 30 clusters, 570 cells, 66.9 um2, 1.12% of the standard cells, 570 of 570 recorded present with their masters
    PASS xprop final-netlist: 0 unknown of 198527 control output samples after reset, ring frame returned
    PASS latency: worst 33 core cycles (limit 40), typical 29, best 29, over 9828 REs
    PASS flat_timing func final: worst setup 12.7 ps (SS), worst hold 5.6 ps (FF), ...
    PASS flat_timing shift final: worst setup 1938.2 ps (SS), worst hold 5.6 ps (FF), ...
    PASS view_timing func: boundary slack through the views at SS, TT, FF
    PASS view_timing shift: boundary slack through the views at SS, TT, FF

After the run, in the same clone, ``make GRADE=1250 part-clocks
top-clocks`` gave RL4's clock figures: 233.2 ps of insertion and 17.9 ps of
skew in the partition at SS; 459.9 / 353.3 / 302.4 ps of flat insertion at
SS / TT / FF (limit 595 ps); 40.1 ps of skew at the top level at SS, and
51.8 ps flat at FF (limits 80 and 100 ps).

``make GRADE=1250 hold-classes``, run after the run in the same clone, gave
RL4's table of hold-fix cells by class, as shares of each level's
standard-cell area:

=============================  ==========  ==========
Class                          Partition   Top
=============================  ==========  ==========
Scan and lockup links, shift   0.93%       2.44%
Input ports                    0.83%       0.10%
rx ports into the partitions   -           1.08%
Estimate macro inputs          -           1.03%
Weight macro inputs            -           0.37%
Other registers                0.31%       0.04%
Crossings and resets           0.09%       0.01%
All                            2.17%       5.07%
=============================  ==========  ==========

``make views`` built the hand-off set. Against RL4's set, every LEF,
Liberty, netlist, SPEF and SDC file is byte for byte the same; the GDS files
differ only in their date records (BGNLIB and BGNSTR), by a
record-by-record comparison made outside the project.

4 Drop-in
=========

``make GRADE=1250 dropin-check DROPIN_BLOCK=<RL5's build>`` compared RL6's
placed and final DEFs and hand-off LEFs with RL5's, the block's build of
the same commit, and passed at both levels:

::

    build/checks_1250/dropin/dmp_part_placed.txt:dropin_compare: PASS
    build/checks_1250/dropin/dmp_part_final.txt:dropin_compare: PASS
    build/checks_1250/dropin/dmp_top_placed.txt:dropin_compare: PASS
    build/checks_1250/dropin/dmp_top_final.txt:dropin_compare: PASS

5 Not checked
=============

The sign-off runs' DRC is sampled (36 of the partition's 96 windows and 276
of the top's 1,378 in this draw), as for the block. The SRAMs keep typical
views only.
