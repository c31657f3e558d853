.. ============================================================================
.. RL8.rst
.. Release 1.4: the low-power revision of the block
.. ============================================================================

=====================================================
RL8, release 1.4: the low-power revision of the block
=====================================================

1 Run
=====

RL8 ran the revision's release command in a fresh clone of commit 972300b,
with no build folder and with the locked limits copied in (the copy left
the clone unchanged), pinned to cores 0 to 7, from 17:03:47 to 17:44:02 UTC
on 2026-12-25:

::

    make REVISION=lp signoff THREADS=8 ROUTE_THREADS=8 PART_RUN=RL8 TOP_RUN=RL8 SIGNOFF_FLAGS=--release

It built both levels from nothing to GDS, then ran the partition's sign-off
run, the top's, the own checks and the views. The partition's run passed.
The top's run took the lock file at 17:30:06 and stopped 209 s later with
errors, because the machine's disk had filled: the clean rebuilds of RC3,
CI and RL8 beside each other, and the caches of earlier runs, left no space,
and the sign-off command raised ``OSError: [Errno 28] No space left on
device`` in five checks and then in its own report. Nothing in the design
or the flow caused it. Space was freed by deleting old build copies, and the
own checks and the views of RL8 ran on to their end. The make command ended
with exit status 2, from the top's run alone.

The top's sign-off run was then run again in the same clone and build
folder, on the same databases, pinned to cores 8 to 14, from 17:39:09
to 18:54:08 UTC, with the release bars:

::

    make REVISION=lp signoff-top THREADS=8 SIGNOFF_FLAGS=--release

2 Sign-off
==========

::

    SIGNOFF PASS dmp_part_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dmp_top_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's run caught 14 of 20 control mutants and 29 of 30 others,
the block's counts, and its record check held its 16 figures to
runs/signoff.csv. The top's second run passed every check under the release
bars: both power goals (63.318 mW against 75.0, and the partition's
8.2592 mW against 8.26), the record (all 14 figures within 2%), the levels
check on the partition's report, 17 of 20 control and 28 of 30 other
mutants, and the twelve runs on the RTL and the final netlist. Its excerpts:

::

    PASS  slack        45 of 45 items passed, 2933 s
    PASS  power        9 of 9 items passed, 2731 s
        note: each dmp_part counts with the 8.259 mW of its own run
    PASS  goals        3 of 3 items passed, 0 s  (power_mw 63.318, at most 75)
    PASS  record       16 of 16 items passed, 0 s
    PASS  levels       dmp_part: build/signoff/dmp_part_lp/report.json says PASS
    PASS  ir           drop/VDD 1.115 %, drop/VSS 1.139 % (at most 2)
    figures: bench_mre_per_s=114.08 synth_cells=28856 cell_area_um2=5909 wire_length_um=4.0607e+05 power_mw=63.318 setup_slack_ns=0.020568 hold_slack_ns=0.00314

The worst setup path is in the equalizer's multiplier (``operand_z_a`` to
``product_slice``, +20.6 ps at SS), as in LP2. The worst hold paths at FF
are a Gray pointer's synchronizer in shift (+3.1 ps) and a weight macro's
write data in func (+6.7 ps), both above the flow's 2 ps routed margin, so
the ECO stage on sign-off's parasitics that the plan allowed for had
nothing to take and was not written.

3 Layouts
=========

The partition's final DEF is RL5's (302a8295...) and its GDS RC3's
(ff8aec53...). The top's synthesized netlist (bafd3fdb...), final DEF
(adeb702e...) and GDS (d1d22c5d...) equal those of the main build folder of
commit caf69a2 on which LP2's breakdown, clocks and idle run were measured,
so those figures hold for the released layout.

4 Figures
=========

The figures of the release are given in the following table, beside the
block's.

=================================  ==================  ==================
Figure                             Block (RL1, LB1)    Revision (RL8)
=================================  ==================  ==================
Power, workload, TT, top           109.27 mW           63.32 mW
Power, workload, TT, partition     8.259 mW            8.259 mW
Top: clock / sequential /          3.11 / 2.04 /       2.33 / 1.26 /
combinational (measured)           1.82 mW             1.77 mW
Top: macros (estimate)             69.25 mW            57.96 mW
Top: leakage                       1.99 mW             1.98 mW
Setup, sign-off, partition / top   +4.6 / +32.0 ps     +4.6 / +20.6 ps
Hold, sign-off, partition / top    +5.0 / +3.5 ps      +5.0 / +3.1 ps
Static IR drop, top VDD / VSS      1.14% / 1.17%       1.12% / 1.14%
Static IR drop, partition          0.32% / 0.24%       0.32% / 0.24%
Throughput, workload               114.08 M RE/s       114.08 M RE/s
Cells at synthesis, top            28,708              28,856
Hold-fix, partition / top          3.00% / 4.83%       3.00% / 4.05%
SLVT, top                          11.6%               10.0%
Mutants, control, partition / top  14 / 17 of 20       14 / 17 of 20
Testbench, twelve runs             120 to 170 s        125 s each level
=================================  ==================  ==================

The partition's figures are the block's, since its layout is. The macro
figures rest on the memories' typical-only views and are estimates. The
idle power of the top is 85.0 mW for the block (LB1) and 37.95 mW for the
revision (LP2, the same layout).

5 Own checks, views and drop-in
===============================

Every own check passed in RL8:

::

    PASS scan_shift dmp_part final: 8 chains of 873 to 874 flip-flops, 200 or more bits each, length and inversion as recorded
    PASS scan_shift dmp_top final: 40 chains of 873 to 934 flip-flops, 200 or more bits each, length and inversion as recorded
    PASS hold_cells dmp_part final: 1858 cells, 145.9 um2, 3.00% of 4864.6 um2 of standard cells, spares aside (limit 8%)
    PASS hold_cells dmp_top final: 3487 cells, 236.6 um2, 4.05% of 5842.1 um2 of standard cells, spares aside (limit 10%)
    PASS slvt_share dmp_top final: 3736 of 37532 cells, 10.0% (limit 32%)
    PASS utilization dmp_part scan_swap: cells 58.0% of 7703.8 um2 of core (at most 59%, the outline's 58% and 1 point)
    PASS xprop final-netlist: 0 unknown of 198527 control output samples after reset, ring frame returned
    PASS latency: worst 33 core cycles (limit 40), typical 29, best 29, over 9828 REs, MF_LANES 2, CARRIER_PRB 273
    PASS flat_timing func final: worst setup 12.2 ps (SS), worst hold 6.2 ps (FF), propagated clocks, parasitics extracted in the partition (final) and extracted at the top (final)
    PASS flat_timing shift final: worst setup 1957.5 ps (SS), worst hold 3.3 ps (FF), propagated clocks, parasitics extracted in the partition (final) and extracted at the top (final)

The spares check passed at both levels (456 and 570 cells as recorded), and
the RTL four-state run too. By class, the top's 3,487 hold-fix cells are
2,194 on scan and lockup links in shift, 922 on the rx inputs into the
partitions, 216 on the weight macros' inputs and 100 on the estimate
macros' inputs, the rest 55; the partition's 1,858 are 917 on input ports,
664 on scan links, 207 on other registers and 54 on crossings and resets.

The views (43 files, with a manifest) were built. Read through the
partition's views, the boundary groups and the gate enables came within
3.5 ps of flat timing for hold and 3.0 ps for setup, and no boundary row
has negative flat slack. ``make REVISION=lp dropin-check``, run in the
clone after RL8 with DROPIN_BLOCK naming a build folder of the block whose
final DEFs are RL5's, passed at both levels, placed and final, with the
LEFs.

6 CI
====

CI ran in a fresh clone of commit dc2dc31 (972300b with documents and the
tools' notes only) with an empty HOME, through ``.ci/run``, pinned to cores
0 to 7 beside the top's second sign-off run on cores 8 to 14, from 17:44:15
to 18:08:02 UTC: 21 of 21 steps passed in 23 min 47 s. The lanes ended as
given in the following table, counted from the start.

==========================================================  ===========
Lane                                                        Ended after
==========================================================  ===========
Layout: specification, model, unit benches, partition flow  12 min 32 s
and proof, floorplan checks, early sign-off, the
revision's top synthesis and proof (top_proof_lp)
Derivative and revision: design and bench of dmp_part_c60,  16 min 42 s
dmp_top_c60, dmp_part_lp and dmp_top_lp
Block partition: design, bench, coverage, mutants           18 min 8 s
Block top: design, bench, coverage, mutants                 23 min 47 s
==========================================================  ===========

The block's top-level lane still sets the time, as in CI8 (25 min 48 s,
18 of 18 steps). The three new steps ran in lanes that end before it, so
nothing was removed. An earlier CI run on 972300b (17:19:49 to 17:34:33)
failed its two block lanes when the disk filled, with ``OSError: [Errno 28]
No space left on device``, while every other step, the three new ones
among them, passed.
