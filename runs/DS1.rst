.. ============================================================================
.. DS1.rst
.. First full pass of the 60 MHz-carrier derivative
.. ============================================================================

=====================================================
DS1, first full pass of the 60 MHz-carrier derivative
=====================================================

1 Run
=====

``make DERIVATIVE=c60 signoff THREADS=8 ROUTE_THREADS=8 PART_RUN=DS1
TOP_RUN=DS1`` ran in a fresh clone of commit 5079602, with no build folder
and with the locked limits beside the clone, from 06:26 UTC on 2026-12-25,
pinned to cores 0 to 7. It synthesized both derivative levels from the
frozen RTL under DMP_C60, built them to GDS, ran the sign-off command on
the partition and then on the top, and then the own checks and the views.

The layouts equal those of the first pass of the flow (DP1 and DT1, at 7
threads in the project's build folder): final DEF f6d0c785... for the
partition and c3afdfcb... for the top. DP1 and DT1 ran each stage once, with
no setting changed between them, and took 5 s (synthesis), 11 s (placement)
and 35 to 57 s (clock tree to GDS) for the partition and 7 s, 18 s and
121 s for the top.

2 Flow figures
==============

The flow's own figures of the first pass are given in the following table
(extracted parasitics for the routed rows).

==============================  ======================  ======================
Figure                          dmp_part_c60            dmp_top_c60
==============================  ======================  ======================
Synthesized cells, registers    19,737, 6,218, one      28,736, 7,479
                                lane
Placed setup, func SS           +43.5 ps                +34.2 ps
Routed setup, func SS/TT/FF     +12.6 / +59.3 /         +16.3 / +185.3 /
                                +81.3 ps                +241.4 ps
Routed hold, func SS/TT/FF      +21.6 / +10.6 / +5.2    +22.6 / +13.5 / +2.4
                                ps                      ps
Global route overflow           0                       0
Router violations               0                       0
==============================  ======================  ======================

Placed setup at SS, with the scan flip-flops, clock gates, 5% OCV and the
26.7 ps of uncertainty in, met the period at both levels before routing.

3 Sign-off
==========

The run gave these verdicts:

::

    SIGNOFF FAIL dmp_part_c60 (not signed off): 25 passed; failed: mutants, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF FAIL dmp_top_c60 (not signed off): 27 passed; failed: slack, levels, record; not applicable: frozen, antenna, rebuilt, faults

The failing items, as printed:

::

    (part) FAIL  mutants  1 of 2 items passed, 1461 s
             fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)
    (part) ERROR record   runs/signoff.csv has no row for dmp_part_c60: run once with --record, and commit it
    (top)  FAIL  slack    43 of 45 items passed, 2074 s
             fail hold/func/FF: -0.001296 ns (at least 0), u_mmse.bundle[5]$_DFFE_PP_/QN to
             u_wgt_mem2.u_mem/addr_in[5]; 2 of 17678 endpoints miss, by 0.002053 ns in all
             fail hold/shift/FF: the same two paths
    (top)  FAIL  levels   fail dmp_part: build/signoff/dmp_part_c60/report.json says FAIL
    (top)  ERROR record   runs/signoff.csv has no row for dmp_top_c60

Every other check passed at both levels, DRC, LVS, IR, power, clocks, gate
simulation, equivalence and the RTL check among them. The top's goals check
passed on the throughput floor. The figures are given in the following
table.

=============================  ==================  ==================
Figure                         dmp_part_c60        dmp_top_c60
=============================  ==================  ==================
Setup slack, worst             +20.1 ps            +19.7 ps
Hold slack, worst              +2.4 ps             -1.3 ps (FF, two
                                                   SRAM address pins)
Power, workload                5.72 mW             97.36 mW
Static IR drop, worst rail     0.32%               1.07%
Workload throughput            57.03 M RE/s        57.03 M RE/s
Synthesized cells              19,737              28,717
Cell area                      4,158.9 um2         5,896.2 um2
Die                            104.328 x 65.88 um  483.30 x 241.38 um
Testbench, twelve runs         121.9 s             99.3 s
Coverage, lines / branches     99.29% / 99.10%     99.50% / 99.09%
Mutants, all / control         28 of 30 / 13 of    27 of 30 / 17 of 20
                               20
=============================  ==================  ==================

4 Causes and what followed
==========================

**Top hold.** At FF two paths from ``u_mmse.bundle`` into the address pins of
the weight SRAM ``u_wgt_mem2`` met hold by 2.4 ps on the flow's extraction,
and missed it by 1.3 ps in sign-off, whose SRAM view is typical only. The
routed hold repair kept a 2 ps margin. Commit 49d8604 sets 6 ps for the
derivative's top; on DT1's database the repair then added 30 cells, and
``signoff run signoff/dmp_top_c60.toml --only slack`` passed 45 of 45 (hold
+2.3 ps, setup +19.7 ps). The block and the grade keep 2 ps, and their
DEFs were shown unchanged (RC1).

The SRAM's typical-only view was later found not to be the cause. Run HG1
rebuilt this layout and traced the 3.7 ps to extraction alone: sign-off's
extraction finds more coupling on the clock trunk to the SRAMs, and the
flow's session on sign-off's parasitics reads the same -1.3 ps.

**Partition mutants.** Each survivor was built from DS1's mutated RTL and
compared with the unmutated design cycle by cycle in all twelve derivative
runs. Seven changed no output of dmp_top, and one moved the outputs by a
cycle that no rule fixes. No test was added; the reasons are in section 9.4
of the block specification, and the item stands in signoff/pending. One
survivor (partition 3) may be reachable by a case that meets an estimate
write, which is not built.

**Record and levels.** The derivative's figures were not yet in
runs/signoff.csv, and the top's levels check follows the partition's
verdict.

5 Own checks
============

``make checks`` ran after the sign-off in the same run, and
``make DERIVATIVE=c60 part-clocks top-clocks`` and the demos after it in the
same clone. Every check passed:

::

    PASS scan_shift dmp_part final: 8 chains of 776 to 776 flip-flops
    PASS scan_shift dmp_top final: 40 chains of 776 to 934 flip-flops
    PASS lanes dmp_part final: 1 matched-filter lanes (u_mf.g_lane 0), 1 expected
    PASS utilization dmp_part scan_swap: cells 58.0% of 6510.1 um2 of core (at most 59%)
    PASS hold_cells dmp_part final: 1530 cells, 127.1 um2, 3.10% (limit 8%)
    PASS hold_cells dmp_top final: 3681 cells, 257.6 um2, 4.42% (limit 10%)
    PASS slvt_share dmp_part final: 0 of 22675 cells, 0.0% (limit 32%)
    PASS slvt_share dmp_top final: 3764 of 37535 cells, 10.0% (limit 32%)
    PASS spares dmp_part final: 24 clusters, 456 cells; dmp_top final: 30 clusters, 570 cells
    PASS xprop rtl and final-netlist: 0 unknown of 198527 control output samples after reset
    PASS latency: worst 27 core cycles (limit 40), typical 23, best 23, over 5832 REs, MF_LANES 1, CARRIER_PRB 162
    PASS flat_timing func final: worst setup 12.6 ps (SS), worst hold 2.4 ps (FF)
    PASS flat_timing shift final: worst setup 1973.8 ps (SS), worst hold 2.4 ps (FF)
    PASS view_timing func and shift: boundary slack through the views at SS, TT, FF

The flow's extraction reads the top's FF hold at +2.4 ps, so the flat check
passes where sign-off does not (section 4).

The core clock is given in the following table (``make part-clocks
top-clocks``).

=====================================  ==========  ==========  ==========
Figure                                 SS          TT          FF
=====================================  ==========  ==========  ==========
Insertion, partition, from its pin     215.8 ps    155.7 ps    122.5 ps
Skew, partition                        15.4 ps     11.7 ps     10.4 ps
Insertion, flat, from core_clk         466.2 ps    361.3 ps    306.7 ps
Skew, top level                        46.8 ps     39.6 ps     39.7 ps
Skew, flat                             46.8 ps     39.9 ps     47.5 ps
=====================================  ==========  ==========  ==========

The limits are 595 ps of insertion and 80 ps of skew per level, 100 ps
flat.

The lane guards were seen to fail: ``make check-latency-lanes-demo`` on the
block ("partition 0 has MF_LANES 2 and CARRIER_PRB 273, the top 1 and 273")
and on the derivative ("partition 0 has MF_LANES 1 and CARRIER_PRB 162, the
top 2 and 162"), and ``make DERIVATIVE=c60 check-cells-lanes-demo`` ("1
matched-filter lanes, 2 expected").

6 Not run or open
=================

The run ended at 07:56 UTC with exit status 2, from the two sign-off
verdicts. Its hand-off views were built (41 files in the manifest), under
the block's file names,
since the derivative's view names came with commit 5576e26; DS2 builds them
under the new names. The top's hold, the partition's mutants and the record
are open after DS1 (section 4). The die-area goals are not in the locked
limits yet, so the goals check judged the throughput alone.
