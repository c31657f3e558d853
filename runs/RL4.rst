.. ============================================================================
.. RL4.rst
.. Release 1.2: the 1.25 GHz grade from a clean checkout
.. ============================================================================

=========================================
RL4, release 1.2, the 1.25 GHz grade
=========================================

1 Run
=====

``make GRADE=1250 signoff THREADS=6 ROUTE_THREADS=6 PART_RUN=RL4 TOP_RUN=RL4
SIGNOFF_FLAGS='--release --record'`` ran in a fresh clone of commit fd57f7f,
with no build folder, from 21:13 UTC on 2026-12-24, beside the block's RL3
(8 threads). It built the block's partition and its 1.1 top synthesis at the
block's thread counts, whose netlists equal RL2's (MD5 ac5d222c... and
7d9a78be...), then both grade levels to GDS, the project's own checks and
the hand-off views, by 21:27. The sign-off command refused both runs:

::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Commit fd57f7f held no recorded figures for the grade's levels, and a
release run may not write them. The grade's sign-off was therefore run on
RL4's layouts in the same clone, in three more runs:

==================  ====================================================  ==========
Run                 Command                                               Verdict
==================  ====================================================  ==========
partition, record   ``signoff run signoff/dmp_part_1250.toml --record``   PASS, 26 checks
top, record         ``signoff run signoff/dmp_top_1250.toml --record``    PASS, 28 checks
partition, release  ``signoff run signoff/dmp_part_1250.toml --release``  PASS, 27 checks
                    on commit 9edcda1, which holds the partition's row
==================  ====================================================  ==========

The recorded runs gave each recorded check "not applicable", so they are
no release verdict. The partition's run under the release bars compared its
figures with the record and passed every check, record included. The top's
run under the release bars was started on commit 303a558, which holds the
top's row, at 23:24 UTC with 14 jobs, alone on the machine. By 00:09 UTC it
had passed 18 checks (slack 45 of 45 items, drc, lvs, electrical, mutants,
gatesim among them) and failed none, with power, ir, sdc, macros, routing
and the closing checks still running. The session's stop ended it there,
without a verdict.

The verdicts read:

::

    SIGNOFF PASS dmp_part_1250: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dmp_top_1250: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dmp_part_1250: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    (top)  PASS  levels  dmp_part: build/signoff/dmp_part_1250/report.json says PASS
    (top)  PASS  drc     3 of 3 items passed, 6704 s; 276 of the die's 1378 windows

RL4's final DEFs equal G8's (MD5 de7b92dd... partition, 1e0ea103... top),
built at 8 threads, and its flow, checks and views gave G8's figures.

2 Sign-off figures
==================

The sign-off figures of the grade's levels are given in the following
table.

=============================  ==================  ==================
Figure                         dmp_part_1250       dmp_top_1250
=============================  ==================  ==================
Setup slack, worst              +17.9 ps            +31.5 ps
Hold slack, worst               +5.4 ps             +5.6 ps
Power, workload                 8.69 mW             116.61 mW
Static IR drop, VDD / VSS       0.29% / 0.27%       1.20% / 1.23%
Workload throughput             114.08 M RE/s       114.08 M RE/s
Cell area                       4,994.4 um2         6,023.8 um2
=============================  ==================  ==================

The partition's mutants check passed with eight survivors noted, the same
kind as the block's (control terms of u_est_port, u_mf, u_ring_node,
u_regs and u_seq). DRC ran on 36 of the partition's 96 windows.

3 Own checks
============

Every own check passed on the final databases in the release run:

::

    PASS scan_shift dmp_part final: 8 chains of 873 to 874 flip-flops
    PASS scan_shift dmp_top final: 40 chains of 873 to 934 flip-flops
    PASS hold_cells dmp_part final: 1321 cells, 107.1 um2, 2.17% (limit 8%)
    PASS slvt_share dmp_part final: 0 of 28111 cells, 0.0% (limit 32%)
    PASS hold_cells dmp_top final: 4450 cells, 302.0 um2, 5.07% (limit 10%)
    PASS slvt_share dmp_top final: 7728 of 38801 cells, 19.9% (limit 32%)
    PASS xprop final-netlist: 0 unknown of 198527 control output samples
    PASS latency: worst 33 core cycles (limit 40), typical 29, best 29
    PASS flat_timing func final: worst setup 12.7 ps (SS), worst hold 5.6 ps (FF)
    PASS flat_timing shift final: worst setup 1938.2 ps (SS), worst hold 5.6 ps (FF)

The hold-fix cells by class (``make hold-classes``, in the views) are given
in the following table as shares of each level's standard-cell area. The
partition buses and the top's output ports need none.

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

The utilization check of fd57f7f held the scan netlist to 58% within one
point and passed at 58.0%. Its ceiling form, which later commits hold, was
run on G8's identical layout: 58.0% against at most 59%. The clock reports
(``make part-clocks top-clocks``) gave 233.2 ps of insertion and 17.9 ps of
skew in the partition at SS, and 459.9 ps of flat insertion at SS, 40.1 ps
of skew at the top level and 51.8 ps flat at FF.

4 Crossing and reset bounds
===========================

The grade's hand-off SDC of mode func at SS (build/views_1250) carries every
bound that follows core_clk at the period:

::

    create_clock -name core_clk -period 800.0000 [get_ports {core_clk}]
    set_max_delay -ignore_clock_latency -from core_clk -to fh_clk 800.0000
    set_max_delay -ignore_clock_latency -from core_clk -to ring_clk 800.0000
    set_max_delay -ignore_clock_latency -from core_clk -to rx_clk0..3 800.0000
    set_max_delay -ignore_clock_latency -from fh_clk -to core_clk 800.0000
    set_max_delay -ignore_clock_latency -from ring_clk -to core_clk 800.0000
    set_max_delay -ignore_clock_latency -from the seven resets 800.0000
    set_max_delay -ignore_clock_latency -from the resets -to u_part*/..._rst_n 600.0000
    set_max_delay -ignore_clock_latency -from scan_in[*] -to fh, ring, rx clocks 5000.0000

The partition's own SDC bounds its rx and ring crossings and its resets at
800 ps, and scan inputs into its rx and ring trees at 5,000 ps.

5 Drop-in
=========

``make GRADE=1250 dropin-check DROPIN_BLOCK=<RL3's build>`` compared RL4's
placed and final DEFs and hand-off LEFs with RL3's, and passed at both
levels:

::

    dmp_part final: PASS def_pins 488 of 488 equal, PASS lef_obs 10 shapes
    dmp_top final:  PASS def_pins 520 of 520 equal, PASS def_macros 19 of 19 equal
    dropin_compare: PASS (all four reports)

6 Not checked
=============

The release command of fd57f7f did not give the grade's sign-off verdict,
for the reason in section 1, so no single clean run gave both levels' verdicts
under the release bars. Three sign-off runs were going at once for a time
(RL3's top, and this grade's recorded top and partition release runs), and
the kernel killed RL3's top run for memory (runs/RL3.rst). The sign-off runs' DRC is sampled, as for the
block. The SRAMs keep typical views only.
