.. ============================================================================
.. LP1.rst
.. First pass of the low-power revision: macro clock gates
.. ============================================================================

=========================================================
LP1, first pass of the low-power revision: macro gates
=========================================================

1 Run
=====

LP1 built and judged the low-power revision with the first means alone, a
clock gate for each of the 15 macros (commit 649ac82), in the main build
folder from 14:08 to 16:10 UTC on 2026-12-25. The steps, the commit whose
files they read and their cores were as follows. Each sign-off run had its
own output folder or the level's own, and no two top-level runs overlapped.

::

    make REVISION=lp part-route part-views THREADS=8 ROUTE_THREADS=8          e557099 tree   cores 12-14
    make REVISION=lp top-place top-route THREADS=8 ROUTE_THREADS=8            3953c5e tree   cores 0-7
    make REVISION=lp top-proof                                                3953c5e        cores 8-11
    make REVISION=lp top-clocks checks PART_STAGE=final TOP_STAGE=final      3953c5e        cores 8-11
    make REVISION=lp signoff-part THREADS=8                                   3953c5e        cores 0-7
    make REVISION=lp signoff-top THREADS=8 SIGNOFF_FLAGS=--record             3953c5e        cores 0-7
    signoff run signoff/dmp_part_lp.toml -j 3 --record --out .../lp_part_rec  08337b1        cores 12-14
    make REVISION=lp views; make REVISION=lp dropin-check                     08337b1        cores 12-14

The partition placed the block's synthesized netlist (ac5d222c...) with
the block's settings, and its final DEF is RL5's (302a8295...), as are its
netlist and timing views. The top synthesized the 1.1 RTL under DMP_LP with
83 clock gates, 15 more than the block's, and took the block's pins
(flow/dmp_top_pins.tcl).

2 Clock tree
============

The first tree put each memory's gate on the ungated tap beside its macro,
and the tree builder gave each gate's one-sink net a buffer of its own
(latency 41 ps), which made the macros up to 110 ps later than the flops.
The nets behind the memory gates now get no tree (3953c5e): a gate drives
its macro's 25 fF clock pin over a few microns. The clocks of the routed top
are given in the following table, in ps (``make top-clocks``).

============================  ===============  ===============  ===============
Figure                        SS               TT               FF
============================  ===============  ===============  ===============
Flops, earliest to latest     394.8 to 419.9   298.8 to 318.9   246.0 to 264.1
Macros, earliest to latest    400.8 to 424.6   304.9 to 321.8   251.5 to 267.3
Spread, top level             29.8             23.0             21.3
Spread, flat                  35.0             42.9             48.3
Insertion, from the pin       454.7            355.5            306.4
============================  ===============  ===============  ===============

The macros' clock pins arrive within the flops' spread, so the weight
macros still take one or two delay buffers, as in the block.

3 Sign-off
==========

::

    SIGNOFF FAIL dmp_part_lp (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dmp_part_lp: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL dmp_top_lp (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The first partition run failed only on record, since runs/signoff.csv had
no row for the level; the second wrote the rows and passed every check. The
top ran against the first partition report, so its levels check failed on
that report, and every other check passed. Both runs of the partition
caught 14 of 20 control mutants and 29 of 30 others, as the block's did,
with the top's 1.1 RTL under DMP_LP around it. The top caught 17 of 20 and
28 of 30, the block's counts and survivors. The figures are given in the
following table.

=============================  ==================  ==================
Figure                         dmp_part_lp         dmp_top_lp
=============================  ==================  ==================
Setup slack, worst (SS)        +4.6 ps             +25.5 ps
Hold slack, worst (FF)         +5.0 ps             +3.3 ps
Power, workload, TT            8.2592 mW           64.74 mW
Static IR drop, VDD / VSS      as the block        1.11% / 1.14%
Workload throughput            114.08 M RE/s       114.08 M RE/s
Synthesized cells              23,902              28,490
Testbench, twelve runs         137 s               135 s
=============================  ==================  ==================

The top's sign-off hold at FF is +3.3 ps (``u_desc_in.beat_data[47]`` to a
scan input in u_mmse), above the flow's 2 ps margin, so sign-off found
nothing below the margin for an ECO stage to take. The top's power by group
is given in the following table, in mW, beside the block's (LB1).

=====================  ==========  ==========
Group                  Block       LP1
=====================  ==========  ==========
Clock network          3.111       2.946
Sequential             2.044       2.047
Combinational          1.821       1.792
Macros (estimate)      69.254      57.957
Partitions             33.037      33.037
Total                  109.27      64.74
=====================  ==========  ==========

An estimate macro's clock pin now draws 13.8 uW, against 3.026 mW, and a
weight macro's 306.8 uW, against 3.029 mW: the estimate macros are enabled
once in 220 cycles, and the weight macros once in 9.9. The macros' clock
energy falls from 45.40 to 1.09 mW, the plan's figure. Every macro figure
rests on the typical-only memory views and is an estimate.

4 Own checks, views and drop-in
===============================

Every own check passed on the routed databases: scan shift through 8 and 40
chains, four-state after reset on the RTL and on the final netlist, latency
(worst 33 cycles), hold-fix (3.00% and 5.09%), SLVT (0% and 10.1%), spares,
utilization (58.0%) and flat timing in both modes. Flat timing in func gave
+22.5 ps of setup at SS and +4.6 ps of hold at FF, and its gate groups are
given in the following table, in ps.

================  ========  ========  ========  ========  ========  ========
Group             SS setup  SS hold   TT setup  TT hold   FF setup  FF hold
================  ========  ========  ========  ========  ========  ========
estimate_gates    446.9     115.9     575.2     83.6      640.6     66.6
weight_gates      232.0     234.2     435.2     156.2     543.9     108.2
================  ========  ========  ========  ========  ========  ========

Each estimate enable starts at the partition's est_ce register and ends at
its gate's ENA pin, and each weight enable at rd_ce of u_eq or wr_req of
u_mmse. The partition's est_ce output budget stays as it is, with 446.9 ps
to spare at SS. The views (43 files) passed, and the view-against-flat
comparison read every group within 4.9 ps. The drop-in comparison against
the block's build passed at both levels, placed and final, with the LEFs.
The top's RTL proof (``make top-proof``) gave EQUIVALENT with 19 boxes.
