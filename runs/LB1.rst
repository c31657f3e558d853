.. ============================================================================
.. LB1.rst
.. Power breakdown and idle power of the released block
.. ============================================================================

===================================================
LB1, power breakdown and idle power of the block
===================================================

1 Run
=====

LB1 measured where the 1.125 GHz block's power goes, on the layouts that
RL5 released, before any change of the low-power revision. The build
folders held RL5's final DEFs (302a8295... partition, 80e54591... top,
17b50bdf... patched top), checked before and after the run. The top was
taken as released, at its ECO stage (``build/dmp_top/eco.*``), with the
partition's ``build/dmp_part/final.*``.

Two sign-off power runs were made at commit 718b4ee, each with an output
folder of its own under the machine's cache (``/var/cache/offshore-dmp/lp``),
from 14:06 to 14:16 UTC on 2026-12-25:

::

    signoff run signoff/dmp_part.toml --only power --out .../lp/bd_part     (cores 0 to 3)
    signoff run signoff/dmp_top.toml --only power --out .../lp/bd_top       (cores 4 to 7)

Both passed (``PASS power 5 of 5`` and ``9 of 9``, 590 s and 550 s). The
project's own scripts then ran on cores 12 to 14 (``taskset -c 12-14``, at
most 3 simulator threads), from 14:13 to 14:43 UTC, in the working tree
while commits d8e6c78 to 3953c5e of the revision landed, with LB1's files
not yet committed. None of those commits touches a file that LB1 read. The commands are given
in the following table.

=============================================================  ===========================
Command                                                        Result
=============================================================  ===========================
``scripts/power_breakdown.py bd_part`` (TT Liberty, RVT)       section 3, lb1/breakdown_part
``scripts/power_breakdown.py bd_top`` (with the partition's    section 3, lb1/breakdown_top
TT view and ``build/dmp_top/eco_spares.txt``)
``scripts/idle_power.py --idle --cycles 4000``                 section 4, lb1/idle
``scripts/idle_power.py --signoff-activity``                   section 5, lb1/workload
=============================================================  ===========================

Both power scripts read ``build/dmp_top/eco.v`` and ``build/dmp_part/final.v``,
the TT Liberty of LVT, RVT and SLVT with the two memory views, the
parasitics that the two sign-off runs extracted (``parasitics/TT.spef`` of
each), ``constraints/dmp_top.func.sdc``, and the configured macro power
(1.6 mW for each 256x128 and 0.9 mW for each 256x64 macro).

2 Sign-off power by group
=========================

The figures of the two sign-off reports (``report.json``) are given in the
following table, in mW, at TT on the workload run (test=workload, seed 1).

====================  ==========  ==========
Figure                dmp_part    dmp_top
====================  ==========  ==========
power_mw              8.2592      76.2295
internal              5.2815      49.6677
switching             2.9631      2.6736
leakage               0.0145      1.9881
clock                 1.7545      3.1114
sequential            3.5215      2.0436
combinational         2.9832      1.8209
macro                 0           69.2536
====================  ==========  ==========

The top's 76.23 mW holds no power of the four partitions. Sign-off counts a
hardened partition with the figure of its own run, which it reads from the
partition's report in the build folder, and that report
(``build/signoff/dmp_part/report.json``) was absent when bd_top ran. The
run's note says so:

::

    note: the power of fakeram_256x128, dmp_part, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything

The four ``u_part*`` lines of its instances.tsv read 0 W, where RL1's note
read ``each dmp_part counts with the 8.259 mW of its own run``. With bd_part's
8.2592 mW four times, the top comes to 109.27 mW, RL1's figure. The
macro figures rest on the memories' typical-only views and are estimates.

The plan's reckoning of the top is compared with LB1 in the following
table, in mW.

==================================  ==========  ===========================================
Part of the top                     Plan        LB1
==================================  ==========  ===========================================
Partitions                          33.0        33.04 (4 x 8.2592, bd_part)
Macro clock pins                    45.4        45.40 (12 x 3.026, 3 x 3.029)
Macro leakage                       1.9         1.93 (15 x 0.1289)
Macro output nets                   --          0.02
Configured macro power              21.9        21.90
Macros in all (estimate)            69.25       69.25
Top's own cells                     6.98        6.98 (clock 3.11, sequential 2.04,
                                                combinational 1.82)
Top, workload, TT                   109.27      109.27 (76.23 reported and 33.04)
==================================  ==========  ===========================================

Every part agrees with the plan. The memories' Liberty charges
1.345 pJ on each edge of the clock pin whatever ``ce_in`` is, which gives
exactly the 3.03 mW a macro that the instance lines show as internal power,
so the macro clock energy is the same in the workload and in the idle run
(section 4).

3 Sign-off power by unit
========================

``scripts/power_breakdown.py`` sums each level's instances.tsv by unit.
Registers, clock gates and ties carry their unit's instance name.
Anonymous logic is shared equally among the units whose registers it
feeds, else among those that feed it, through hold-fix cells. The clock
network is traced from the clock ports through buffers, inverters, muxes
and clock gates, and it equals sign-off's clock group at both levels
(1.7545 and 3.1114 mW). Hold-fix cells are named ``hold_fix_*`` or
``hold<n>``, spares ``spare_*`` (the four that the top's ECO took over count
as logic), and macros are the memories and, at the top, the partitions.

The partition's units are given in the following table, in mW of bd_part,
with the share of 8.2592 mW. Column Registers holds the flip-flops' part.

=====================================  ========  ==========  ======
Unit or group                          Total     Registers   Share
=====================================  ========  ==========  ======
u_mf (matched filter)                  3.819     1.287       46.2%
Clock network (604 cells)              1.755     --          21.2%
u_dmrs (DMRS estimator)                1.054     0.966       12.8%
u_fifo (ingress FIFO)                  0.781     0.588       9.5%
u_est_port                             0.261     0.257       3.2%
u_seq                                  0.244     0.198       3.0%
u_ps_port                              0.138     0.113       1.7%
Hold-fix (1,858 cells)                 0.093     --          1.1%
u_regs                                 0.089     0.087       1.1%
u_ring_node                            0.018     0.018       0.2%
Synchronizers, scan, own registers     0.007     0.007       0.1%
Spares (456 cells)                     0.00005   --          0.0%
=====================================  ========  ==========  ======

The top's own units are given in the following table, in mW of bd_top,
with the share of the top's own 6.976 mW. The macros follow in the
table of section 2.

=====================================  ========  ==========  ======
Unit or group                          Total     Registers   Share
=====================================  ========  ==========  ======
Clock network (1,136 cells)            3.111     --          44.6%
u_eq                                   1.096     0.371       15.7%
u_llr                                  0.771     0.215       11.1%
u_sched                                0.491     0.447       7.0%
u_pktz                                 0.438     0.380       6.3%
u_psum                                 0.298     0.189       4.3%
u_egress_fifo                          0.216     0.142       3.1%
u_top_regs                             0.124     0.123       1.8%
Hold-fix (4,137 cells)                 0.106     --          1.5%
u_mmse                                 0.087     0.053       1.2%
u_desc_in                              0.084     0.083       1.2%
Logic from the input ports             0.079     0           1.1%
u_est_mux0 to 3                        0.027     0.017       0.4%
Memory wrappers (15)                   0.024     0           0.3%
u_ring_node                            0.019     0.018       0.3%
Reset synchronizer, scan, others       0.005     0.005       0.1%
Spares (566 cells)                     0.0001    --          0.0%
=====================================  ========  ==========  ======

In the partition the matched filter draws almost half, and registers
draw 3.52 of the 8.26 mW. The DMRS estimator draws
1.05 mW, of which 0.97 mW is registers, although it computes only on DMRS
symbols (one of the workload's 14). At the top the clock network is the
largest share, and the registers of u_sched and u_pktz draw nearly all of
those units' power.

4 Idle power of the top
=======================

``tests/idle/idle_top_tb.sv`` runs the released top netlist with the
partition's netlist in the simulator. Every clock runs at its sign-off
period (core_clk 0.889 ns, rx_clk0 to 3 2.0345 ns, fh_clk 2.56 ns, ring_clk
10 ns) from unrelated phases, the resets are released in the workload
run's order, PKT_PRB is written to 64 and CLEAR to every node over the ring,
and PKT_PRB and every ID are read back. After 500 more core_clk cycles the
nets of the top and of each partition are dumped for 4,000 core_clk cycles
(3,476.8 to 7,036.8 ns) with no samples and no descriptors. Every register
and latch of the cell models starts at a random value. The 1,755 net bits
that stay unknown are the memories' read data, which their models hold
unknown while ``ce_in`` is low, and they count as quiet. The script turns the
dump into a density and duty per net and gives it to every pin of the net
(628,468 leaf pins, all annotated).

The idle power of the top, partitions included, is given in the following
table, in mW (lb1/idle).

================  ==========  ==========  ==========  ==========
Group             Internal    Switching   Leakage     Total
================  ==========  ==========  ==========  ==========
Sequential        8.249       0           0.016       8.265
Combinational     0           0           0.105       0.105
Clock             3.412       3.977       0.019       7.409
Macro             45.388      0           1.934       47.322
Configured macro  --          --          --          21.900
Total             57.048      3.977       2.074       84.999
================  ==========  ==========  ==========  ==========

By level, the idle top draws 4.05 mW in its own cells, 2.93 mW in each
partition (11.73 mW for four), 47.32 mW in the macros' views and 21.90 mW
of configured macro power. No net other than the clocks toggles in the
window, so the standard cells' 15.78 mW is the clock network and the
registers' clock pins. The macro views' 45.39 mW of clock energy is 53% of
the idle figure, against 42% of the workload figure.

5 Check against the workload
============================

The same power script was given the activity files of the two sign-off
runs (``activity/activity.tcl``, the partition's for all four partitions)
in place of an idle dump. The result is compared with sign-off in the
following table, in mW (lb1/workload). The sign-off column adds bd_part
four times to bd_top.

================  ==========  ==========  ==========
Group             LB1 flat    Sign-off    Difference
================  ==========  ==========  ==========
Clock             10.126      10.129      -0.003
Sequential        16.121      16.130      -0.009
Combinational     13.715      13.754      -0.039
Macro             69.232      69.254      -0.022
Leakage           2.047       2.046       +0.001
Total             109.191     109.266     -0.075
================  ==========  ==========  ==========

The flat figure is 0.07% below sign-off. Each partition reads 8.249 to
8.251 mW against its own 8.259 mW, most likely because in the flat run its
inputs are driven by the top's cells rather than by the budget's BUFx4 and
10 fF, which was not traced further. The
macros' output nets show no switching power in the flat run against
0.021 mW in sign-off, and that difference was not traced. Sign-off also
reads copies of the SEQ Liberty without the ``when`` condition of the clock
gates' CLK to GCLK fall arc, where the script reads the kit's files; the
clock group agrees to 3 uW all the same.

6 Leakage per level
===================

The leakage of each level is given in the following table, in mW.

==============================  ==========  ==========  ==================
Level                           Workload    Idle        Share of workload
==============================  ==========  ==========  ==================
dmp_part, standard cells        0.0145      0.0170      0.18%
dmp_top, own standard cells     0.0546      0.0723      0.78%
Macros, views (estimate)        1.9335      1.9335      --
==============================  ==========  ==========  ==================

Leakage depends on the state, which is random in the idle run. At both
levels the standard cells' leakage is well under the few percent that the
plan sets before a Vt swap is taken.

7 Not run or unchecked
======================

* The top's sign-off figure leaves out the partitions (section 2). No
  whole sign-off run was made, and the top's power was not run again with
  the partition's report in place.
* The idle figure comes from one seed and one window of 4,000 core_clk
  cycles, with PKT_PRB at 64 and no other setting. Glitches are not
  counted, since the cell models have no delay, as in sign-off.
* The sharing of anonymous logic among units is a convention of the
  script, not a measurement, and it moves only the unit columns.
* Every macro figure rests on the memories' typical-only views and is an
  estimate.
* The partition's sign-off activity is partition 0's, and the flat check
  gives it to all four partitions.
* ``scripts/power_breakdown.py`` was seen to fail on a truncated
  instances.tsv (``instances.tsv:79365: cannot parse 'FILLER_59_1902\tFI'``),
  on a report without clock_power_mw and on a missing folder, and
  ``scripts/idle_power.py`` on a truncated activity file and on a dump cut
  off before the window's end.
