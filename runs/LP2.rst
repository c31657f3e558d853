.. ============================================================================
.. LP2.rst
.. Second means of the low-power revision: logic of the top
.. ============================================================================

=========================================================
LP2, second means of the low-power revision: top logic
=========================================================

1 Run
=====

LP2 tried the second means at the top: registers clocked with nothing to
load, and datapaths whose inputs toggle with no valid data, by the units of
LB1's breakdown. It ran in a clone of commit 08337b1 from 15:05 to 16:05 UTC
on 2026-12-25, on cores 8 to 11 at 4 threads, with copies of the build's
partition folders. The commands were:

::

    signoff run signoff/dmp_top_lp.toml --only design,bench,coverage,mutants -j 4 --out .../m2_top_mut
    make REVISION=lp top-route top-clocks THREADS=4 ROUTE_THREADS=4
    signoff run signoff/dmp_top_lp.toml --only power -j 4 --out .../m2_top_power

Each was compared with LP1's top (the macro gates alone), whose sign-off
run gave 64.742 mW.

2 What was taken
================

The top's datapaths (u_eq, u_llr, u_psum, u_mmse) already hold their
multiplier inputs behind clock gates while no data is valid, so nothing was
left to take there. What had a share were register groups on the ungated
clock that load only now and then. Each group below takes a clock gate of
its own under DMP_LP, enabled by the condition under which it loads, with
its test enable on scan_en as every gate of the design. No pipeline stage
was added, and the function and latency are unchanged. The planned figure
of each was set from LB1's instances before any change.

====  ======================================  =====  ======================================
Mark  Group                                   Flops  Enable
====  ======================================  =====  ======================================
A     packetizer's packet state and stock     175    reset, fronthaul reset seen, stage A
                                                     valid, or any emit
B     packetizer's write word                 74     any emit
C     pilot generator's x1 and x2             62     pilot load or step
D     scheduler's slot and symbol             36     every partition's header
E     scheduler's symbol map and lookup       83     match pending, command load or a
                                                     lookup stage
F     scheduler's valid, active and DMRS      48     reset, descriptor pending, start, end
      done                                           or a Gram clear
G     top registers (u_top_regs)              90     reset, register request, or a loss,
                                                     reject or late event
H     descriptor input's beat data            48     accept
====  ======================================  =====  ======================================

The packetizer's state and the scheduler's control have synchronous
resets, so their gates also open while reset is low. Four smaller groups
were left out: u_eq's read address (8 flops, about 9 uW), the scheduler's
command registers (18 flops, 25 uW, which would need their block split),
u_psum's kind and lost flags (8 flops, which would lose their reset) and
single control bits.

3 Figures
=========

The source checks passed: 17 of 20 control mutants and 28 of 30 others,
the same draw, verdicts and survivors as LP1's top, with no mutant drawn in
the new code; coverage passed and the workload gave 114.08 M RE/s. Without
DMP_LP every source file preprocesses byte for byte as before, with no
define and with DMP_C60. Each group's power, its registers and its new gate,
is given in the following table, in mW of the two power runs.

====  =========  =========  =========  =========
Mark  Planned    LP1        LP2        Saved
====  =========  =========  =========  =========
A     0.198      0.254      0.066      0.188
B     0.089      0.101      0.019      0.083
C     0.083      0.085      0.001      0.084
D     0.049      0.050      0.000      0.049
E     0.110      0.112      0.002      0.110
F     0.065      0.066      0.000      0.066
G     0.123      0.125      0.000      0.124
H     0.066      0.066      0.000      0.066
Sum   0.783      0.858      0.089      0.769
====  =========  =========  =========  =========

The clock tree that no longer reaches the 607 flip-flops taken off the
ungated clock saved another 0.62 mW, about twice the 0.3 mW planned for it.
The top's power by group is given in the following table, in mW.

=====================  ==========  ==========  ==========
Group                  Block       LP1         LP2
=====================  ==========  ==========  ==========
Clock network          3.111       2.946       2.327
Sequential             2.044       2.047       1.264
Combinational          1.821       1.792       1.772
Macros (estimate)      69.254      57.957      57.957
Partitions             33.037      33.037      33.037
Total                  109.27      64.742      63.318
=====================  ==========  ==========  ==========

The top's own cells fell from 6.79 to 5.36 mW (21%). By unit, u_sched fell
from 0.494 to 0.183 mW, u_pktz from 0.442 to 0.168, u_top_regs from 0.125
to 0 and u_desc_in from 0.084 to 0.018 mW. The routed top at 4 threads met
setup by +12.2 ps at SS and hold by +8.0 ps in func and +3.3 ps in shift at
FF on the flow's extraction, with 3,483 hold-fix cells (4.00%) and no router
violation; the worst setup path is the unchanged equalizer multiplier. The
main build folder then built the same commit (caf69a2) at 8 threads, and its
flow report gave the same figures.

4 Not taken
===========

The partition's share (u_dmrs draws 0.97 mW in its registers, though it
computes only on DMRS symbols) was not tried in this release. The
partition's control mutants are caught at the bar (14 of 20), the testbench
is locked, and the top already meets its goal with room, while the
partition meets its own with the block's layout (8.2592 mW against 8.26).
It stays an open item of the revision.

5 Breakdown and idle power of the revision
==========================================

With the top of caf69a2 built in the main build folder (the layout that the
release run rebuilds), ``make REVISION=lp idle-power power-breakdown
THREADS=4`` ran from 16:31 to 17:06 UTC on cores 8 to 11. It made its own
power runs of both levels (``--only power``, build/power_lp) and the idle
run of the project's own bench on the final netlists with those runs'
parasitics, as LB1 did for the block. The top's run counted each partition
with the 8.2592 mW of the partition's whole run. The figures are given in
the following table, in mW, beside LB1's for the block.

=============================  ==========  ==========  ==========  ==========
Group                          Block,      Revision,   Block,      Revision,
                               workload    workload    idle        idle
=============================  ==========  ==========  ==========  ==========
Partition, one                 8.259       8.259       2.93        2.93
Top's own cells                6.976       5.362       4.05        2.39
Top's clock network            3.111       2.327       --          --
Top's sequential cells         2.044       1.264       --          --
Top's combinational cells      1.821       1.772       --          --
Macro clock pins (estimate)    45.40       1.09        45.39       0
Macros in all (estimate)       69.25       57.96       47.32       23.83
Top, partitions included       109.27      63.32       85.00       37.95
=============================  ==========  ==========  ==========  ==========

The idle runs give the whole top flat, partitions included: sequential
8.27 and 7.42 mW, clock network 7.41 and 6.60 mW, combinational 0.11 and
0.10 mW, for the block and the revision. Idle, no macro is enabled, so no
gated macro clock pin toggles, and the macros keep only their leakage
(1.93 mW) and the configured 21.90 mW. The standard cells' leakage in the
top's own cells is 0.050 mW at TT on the workload (0.055 mW in the block).
The power breakdown's table (build/power_lp/breakdown_dmp_top_lp.txt)
counts the partitions' 33.04 mW with the configured macro power, since the
top's instances list gives the partitions no figure of their own.
