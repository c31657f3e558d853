.. ============================================================================
.. RL1.rst
.. Release 1.0: make signoff under the release bars from a clean checkout
.. ============================================================================

==========================================
RL1, release 1.0, both levels
==========================================

1 Run
=====

``make signoff THREADS=8 ROUTE_THREADS=8 PART_RUN=RL1 TOP_RUN=RL1
SIGNOFF_FLAGS=--release`` ran in a fresh clone of the repository at commit
559dd5c, with no build folder, on 2026-12-24 from 02:53 to 04:46 UTC. It
rebuilt both levels from the RTL to GDS, ran ``signoff run
signoff/NAME.toml --release`` on the partition and then on the top, then
the project's own checks (``make checks``) on the final databases, and then
``make views``. It took 1 h 52 min 49 s of wall time, with a peak of 19.0
GB of memory, and ended with exit status 0. The two flows took about 4
minutes, the partition's sign-off run about 23 and the top's about 80.

The final DEFs and GDS of the run have these MD5 sums:

::

    302a8295ad23d6cbab58775595bf3d28  build/dmp_part/final.def
    80e54591ddd80a72b14b888954b64cc3  build/dmp_top/final.def
    f49b066179df6aecf09a9131a3e70f1b  build/dmp_part/final.gds
    ab316a823b9e4de6ce0e81ae0b8abd74  build/dmp_top/final.gds

The sign-off figures of both levels equal those of R6 and T12 (SR3) to the
last digit that the command prints: cell area 4,918.1 and 5,931.6 um2,
setup +4.617 and +32.035 ps, hold +4.999 and +3.489 ps. The DEFs of R6 and
T12 were lost with the machine that built them, so they were not compared
byte for byte.

2 Sign-off under the release bars
=================================

Both levels passed, with no item open. The last lines of each run were:

::

    PASS  mutants      2 of 2 items passed, 1368 s
            note: survivor 7 (all): rtl/dmp_ingress_fifo.v:336: u_fifo.busy stuck at 0
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_mre_per_s=114.08 synth_cells=23902 die_area_um2=8098.5 core_area_um2=7703.8
             cell_area_um2=4918.1 wire_length_um=1.2738e+05 power_mw=8.2592 period_ns=0.889
             setup_slack_ns=0.004617 hold_slack_ns=0.004999 timed_endpoints=28610 ...
    SIGNOFF PASS dmp_part: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

    PASS  slack        45 of 45 items passed, 2919 s
    PASS  power        9 of 9 items passed, 3972 s
            note: each dmp_part counts with the 8.259 mW of its own run
    PASS  ir           2 of 2 items passed, 4635 s
            note: static, with ideal supplies: VDD at the 91 points of power.sources; VSS at the 78 points of power.sources
    PASS  routing      5 of 5 items passed, 4803 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_mre_per_s=114.08 synth_cells=28708 die_area_um2=1.3518e+05 core_area_um2=1.335e+05
             cell_area_um2=5931.6 wire_length_um=4.061e+05 power_mw=109.27 period_ns=0.889
             setup_slack_ns=0.032035 hold_slack_ns=0.003489 timed_endpoints=35752 ...
    SIGNOFF PASS dmp_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in a clone outside the project's working
area, where the locked limits are not present. ``signoff lock`` in the
working checkout at the same commit gave LOCK PASS (2 of 2 locked files
unchanged).

The figures of the report (``build/signoff/NAME/report.json``) are given in
the following table.

===============================  =================  =================
Figure                           dmp_part           dmp_top
===============================  =================  =================
Setup, worst, SS func            +4.6 ps            +32.0 ps
Hold, worst, FF                  +5.0 ps (func)     +3.5 ps (both)
Hold, SS / TT, func              +23.0 / +9.5 ps    +12.9 / +7.8 ps
Static IR drop, VDD              0.315%, 2.2 mV     1.143%, 8.0 mV
Static IR drop, VSS              0.236%, 1.65 mV    1.172%, 8.21 mV
IR limit                         1%                 2%
Power, workload, TT              8.259 mW           109.27 mW
Mutants, draw "all"              29 of 30, 96.7%    28 of 30, 93.3%
Mutants, draw "control"          14 of 20, 70.0%    17 of 20, 85.0%
Lines / branches covered         100% / 99.7%       99.8% / 99.5%
Bench runs, simulation time      138 s              158 s
Router violations, DRC markers   0, 0               0, 0
===============================  =================  =================

The top's power holds the four partitions at 8.259 mW each and the SRAMs
at the powers of their models and of the configuration (102.29 mW of
macros in all), which are estimates, as the command's note says. The
partition's draw "control" sits at its limit of 70%.

3 Own checks
============

Every own check passed (``make checks PART_STAGE=final TOP_STAGE=final``):

::

    PASS scan_shift dmp_part final: 8 chains of 873 to 874 flip-flops, 200 or more bits each, length and inversion as recorded
    PASS scan_shift dmp_top final: 40 chains of 873 to 934 flip-flops, 200 or more bits each, length and inversion as recorded
    PASS utilization dmp_part scan_swap: cells 58.0% of 7703.8 um2 of core (outline target 58% within 1 point)
    PASS hold_cells dmp_part final: 1858 cells, 145.9 um2, 3.00% of 4864.6 um2 of standard cells, spares aside (limit 8%)
    PASS slvt_share dmp_part final: 0 of 27348 cells, 0.0% (limit 32%)
    PASS spares dmp_part final: 24 clusters, 456 cells, 53.5 um2, 1.10% of the standard cells, 456 of 456 recorded present with their masters
    PASS hold_cells dmp_top final: 4137 cells, 283.4 um2, 4.83% of 5864.6 um2 of standard cells, spares aside (limit 10%)
    PASS slvt_share dmp_top final: 4416 of 38030 cells, 11.6% (limit 32%)
    PASS spares dmp_top final: 30 clusters, 570 cells, 66.9 um2, 1.14% of the standard cells, 570 of 570 recorded present with their masters
    PASS xprop rtl: 0 unknown of 198527 control output samples after reset, ring frame returned
    PASS xprop final-netlist: 0 unknown of 198527 control output samples after reset, ring frame returned
    PASS latency: worst 33 core cycles (limit 40), typical 29, best 29, over 9828 REs
    PASS flat_timing func final: worst setup 22.5 ps (SS), worst hold 3.5 ps (FF), ...
    PASS flat_timing shift final: worst setup 1965.2 ps (SS), worst hold 3.5 ps (FF), ...

The hold cells of the top by endpoint class (``build/views/hold/dmp_top.txt``)
are those of T12: scan and lockup links 2,769 cells (2.87%, shift FF), rx
ports into the partitions 894 (1.31%), weight macro inputs 300 (0.47%),
estimate macro inputs 103 (0.11%), input ports 43 (0.05%), other registers
19 (0.02%), crossings and resets 9 (0.01%). The scan links and the
crossings were driven by shift at FF, every other class by func at FF. The partition's 1,858 cells go to its
input ports (917, 1.50%), scan links (664, 1.00%), other registers (207),
crossings and resets (54) and output ports (16).

4 Views
=======

``make views`` built 41 files into ``build/views`` and listed them in
``build/views/MANIFEST.txt``, each with its level, commit 559dd5c and run
RL1: for each level the GDS, LEF, gate netlist, Liberty and SPEF at SS, TT
and FF, and SDC per mode and corner; the hold-fix tables; the flat timing
and the view timing of the boundary groups. Flat timing on the hand-off
files passed (func setup +22.5 ps at SS, hold +3.5 ps at FF; shift setup
+1,965.2 ps, hold +3.5 ps). Against flat timing, the top's view of the
partition reads hold up to 2.8 ps better (fifo_head at SS, func) and setup
up to 2.6 ps better (estimate_read at SS), so integration keeps 3.0 ps on
both, as the integration notes state.

5 Not checked, and open
=======================

- The twelve testbench runs took 138 s (partition) and 158 s (top) in the
  sign-off runs' bench checks, against the 40 s target. The row stands in
  ``signoff/pending``; the command does not judge it.
- The DRC deck ran on a sample of each die's windows (36 of 96 and 276 of
  1,378), and the RTL check rests 27 partition and 345 top compare points
  on random cycles, as the command's notes say. The SRAMs are black boxes
  in LVS and DRC, and their timing and power are typical-only estimates.
- Surviving mutants: partition 7, 91, 96, 99, 102, 107 and 109; top 5, 19,
  94, 100 and 102. Each is argued in section 9.3 of the block
  specification.
- CI (``.ci/run``) ran in a fresh clone of 559dd5c with an empty HOME and an
  empty environment beside the top's sign-off run: 15 steps passed, 0
  failed, in 1,624 s, over the 20-minute aim.

6 After the release
===================

CI's driver (``scripts/ci.sh``) was changed after 559dd5c to run the two
source sign-off runs beside the benches and layout steps. In fresh clones
with an empty HOME and an empty environment, on the otherwise idle machine:
da0478c, with half the free cores for each sign-off lane, took 1,244 s, and
845a6e8, with three quarters each, took 944 s; 15 steps passed, 0 failed,
in both. The release's design, constraints and flow did not change.
