.. ============================================================================
.. RL5.rst
.. Release 1.2: the 1.125 GHz block from a clean checkout of 979283a
.. ============================================================================

==========================================
RL5, release 1.2, the 1.125 GHz block
==========================================

1 Run
=====

``make signoff THREADS=8 ROUTE_THREADS=8 PART_RUN=RL5 TOP_RUN=RL5
SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit 979283a, with no
build folder and with the locked limits beside the clone, from 00:26 UTC on
2026-12-25. It was pinned to cores 0 to 7 (``taskset -c 0-7``), beside the
grade's RL6 on cores 8 to 14. The thread counts are those of RL1, RL2 and
RL3. The run holds every check that release 1.1 added: the base sums
(``make base-check``), the two RTL proofs (``build/dmp_part/ci/rtl.ok`` and
``make top-eco-proof``), both sign-off runs, the own checks on the patched
top and the views. It ended at 02:27 UTC with exit status 0 (2 h 0 min on
this machine, a figure of this machine).

The two top-level sign-off runs of RL5 and RL6 were not let overlap, since
two of them exceeded the machine's 47 GB in RL3 (a sign-off process of
16.6 GB was killed there). RL6's recipe shell was stopped (SIGSTOP) from
01:07 UTC, while its partition's sign-off ran, to 02:20 UTC, when RL5's top
sign-off had given its verdict; its partition run went on meanwhile, and
only the start of its top run waited. The highest memory in use on the
machine while both ran was 27.9 GB, and a top's sign-off process reached
19.4 GB (a log of ``free`` and of the largest processes every 30 s).

2 Base and patch
================

::

    PASS base build/dmp_part/final.def 302a8295ad23d6cbab58775595bf3d28
    PASS base build/dmp_top/final.def 80e54591ddd80a72b14b888954b64cc3
    PASS base build/dmp_top/eco.def 17b50bdf5272342b1fd7ed109352ccf0

The two bases equal RL1's, and the patched top equals RL2's (and E1's and
RL3's). The synthesized netlists equal RL2's (MD5 ac5d222c... partition and
7d9a78be... for the 1.1 top synthesis). Both RTL proofs gave EQUIVALENT.

3 Sign-off
==========

Both levels gave SIGNOFF PASS under the release bars, with the lock
compared (``lock`` passed, 3 of 3 items), the levels check reading the
partition's report, and the record check comparing every figure with
runs/signoff.csv:

::

    SIGNOFF PASS dmp_part: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dmp_top: 31 passed; not applicable: antenna, rebuilt, faults
    (top)  PASS  frozen   16 of 16 items passed, 432 s
    (top)  PASS  record   16 of 16 items
    (top)  PASS  drc      3 of 3 items passed, 3083 s; 276 of the die's 1378 windows

The figures are those of RL1 and RL2:

=============================  ==================  ==================
Figure                         dmp_part            dmp_top
=============================  ==================  ==================
Setup slack, worst              +4.6 ps (func SS)   +32.0 ps (func SS)
Hold slack, worst               +5.0 ps (func FF)   +3.5 ps (FF)
Power, workload                 8.26 mW             109.27 mW
Static IR drop, VDD / VSS       0.32% / 0.24%       1.14% / 1.17%
Workload throughput             114.08 M RE/s       114.08 M RE/s
Cell area                       4,918.1 um2         5,931.6 um2
Frozen (top)                    --                  cells added, removed, resized, moved 0; nets rerouted 14
=============================  ==================  ==================

The top's run took 4,805 s at 8 jobs. Its mutants check passed with five
survivors noted: u_part1.u_regs.loss_count, u_part2.u_est_port.last_data,
u_part3.u_est_port.need_read, u_psum.sum_mismatch and
u_part2.u_fifo.rx_reset_event.

4 Own checks and views
======================

Every own check passed, with RL2's and RL3's figures:

::

    PASS scan_shift dmp_part final: 8 chains of 873 to 874 flip-flops, 200 or more bits each, length and inversion as recorded
    PASS scan_shift dmp_top eco: 40 chains of 873 to 934 flip-flops, 200 or more bits each, length and inversion as recorded
    PASS utilization dmp_part scan_swap: cells 58.0% of 7703.8 um2 of core (at most 59%, the outline's 58% and 1 point)
    PASS hold_cells dmp_part final: 1858 cells, 145.9 um2, 3.00% of 4864.6 um2 of standard cells, spares aside (limit 8%)
    PASS hold_cells dmp_top eco: 4137 cells, 283.4 um2, 4.83% of 5865.1 um2 of standard cells, spares aside (limit 10%)
    PASS slvt_share dmp_top eco: 4416 of 38034 cells, 11.6% (limit 32%)
    PASS spares_used dmp_top eco: spares used by the ECO, 4 cells, 0.45 um2, counted as logic, 4 listed in build/dmp_top/eco_spares.txt
    PASS xprop eco-netlist: 0 unknown of 198527 control output samples after reset, ring frame returned
    PASS latency: worst 33 core cycles (limit 40), typical 29, best 29, over 9828 REs
    PASS flat_timing func eco: worst setup 22.5 ps (SS), worst hold 3.4 ps (FF), ...
    PASS flat_timing shift eco: worst setup 1965.2 ps (SS), worst hold 3.4 ps (FF), ...
    PASS view_timing func: boundary slack through the views at SS, TT, FF
    PASS view_timing shift: boundary slack through the views at SS, TT, FF

``make views`` built the hand-off set. Against RL3's set, every LEF,
Liberty, netlist, SPEF and SDC file is byte for byte the same; the two GDS
files differ only in their date records (BGNLIB and the structures'
BGNSTR), by a record-by-record comparison made outside the project, and
the manifest differs in its dates, commit and run name. RL5's build served
as the block in the grade's drop-in comparison (runs/RL6.rst).
