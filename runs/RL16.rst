.. ============================================================================
.. RL16.rst
.. Release 1.5, second layouts: the derivative
.. ============================================================================

=============================================================
RL16, release 1.5: the derivative, not signed off (outline)
=============================================================

1 Run
=====

RL14 had passed the sign-off command on the derivative while two of the
project's own checks failed: the partition's utilization (65.7% of its
frozen core against 58% within 1 point) and flat timing (func setup -35.0
ps at SS on the top's reset bound from core_rst_n to partition 3). RL16
laid both levels out again with the partitions' synthesis settings of run
UT1, in a fresh clone of a9c017f:

::

    make DERIVATIVE=c60 THREADS=8 ROUTE_THREADS=8 SIGNOFF_FLAGS="--release --record" signoff   (a9c017f)
    signoff run signoff/dmp_part_c60.toml -D design=designs/dmp_part_c60.json -j 8 --record \
        --only size,placement,routing,power,constrained,exceptions,slack,sdc,bench --out build/signoff/rec_dmp_part_c60

The record run failed on slack, and the partition was routed again from
c378ee5 (section 2), after which the clone ran, at c378ee5:

::

    make DERIVATIVE=c60 THREADS=8 ROUTE_THREADS=8 PART_RUN=RL16 TOP_RUN=RL16 part-route top-route
    make ... build/dmp_part_c60/ci/rtl.ok top-proof
    make ... checks PART_STAGE=final TOP_STAGE=final
    make ... views
    signoff run signoff/dmp_part_c60.toml ... --record --only size,placement,routing,power,constrained,exceptions,slack,sdc,bench
    make ... SIGNOFF_FLAGS=--release signoff-part
    signoff run signoff/dmp_top_c60.toml ... --record --only size,placement,routing,power,constrained,exceptions,slack,sdc,bench

The top's record run was ended at 19:31 UTC, 29 minutes in, to keep
memory for the block's and the revision's top release runs after the
out-of-memory killer had ended a routing tile of both their record runs
(RL15, RL17). It was started again at 21:18, with the top's release run
beside it at 21:20, and both were ended at 21:50, unfinished, so that the
grade's top release run had the machine (RL18).

Both top runs were made in a clone of a8c47a7 whose build folder held the
RL16 layouts (a8c47a7 changes no input of the derivative's layout stages),
beside the grade's top release run, at 6 threads each: the record run from
23:30 to 00:37 UTC on 2026-12-27, whose rows 850b6a7 commits unchanged, and
the release run from 00:37 to 02:29:

::

    signoff run signoff/dmp_top_c60.toml -D design=designs/dmp_top_c60.json -j 6 --record \
        --only size,placement,routing,power,constrained,exceptions,slack,sdc,bench --out build/signoff/rec_dmp_top_c60
    make DERIVATIVE=c60 THREADS=6 ROUTE_THREADS=6 PART_RUN=RL16 TOP_RUN=RL16 SIGNOFF_FLAGS=--release signoff-top

2 Partition: setup at sign-off
==============================

The first layout met setup at SS by 0.8 ps in the flow's report and
missed it at sign-off:

::

    FAIL  slack        38 of 39 items passed, 112 s
            fail setup/func/SS: -0.004054 ns (at least 0), est_rdata[63] to u_est_port.rdata_q[63]$_DFF_P_/D; 57 of 14684 endpoints miss, by 0.09517 ns in all

The est_rdata paths run from the port through four hold buffers to their
input register. Their window is narrow (+0.75 ps setup at SS and +5.0 ps
hold at FF in the flow), and the input delay counts from the mean clock
arrival at the port registers, which the routed session computed before
reading its extracted wires, 5 ps earlier than sign-off did. The detailed
route stage now repairs setup on extracted wires, with the constraints read
after extraction, by sizing and threshold swaps alone, the scan
flip-flops included, at a margin of 10 ps, for the derivative's partition
only (c378ee5):

=============================  ==============  ==============
Figure                         Before          After
=============================  ==============  ==============
Flow, setup before repair      +0.8 ps         -2.7 ps
Flow, setup after repair       (none)          +2.3 ps
Flow, hold after repair (FF)   +3.6 ps         +1.9 ps
Cells resized                  0               212
Sign-off, setup (func SS)      -4.1 ps         +0.4 ps
Sign-off, hold (func FF)       not run         +2.4 ps
=============================  ==============  ==============

A first repair with the constraints read before extraction saw +0.8 ps,
resized 65 cells and left sign-off at -0.7 ps on 3 endpoints.

3 Partition
===========

The release run passed every check of the sign-off command:

::

    PASS  mutants      2 of 2 items passed, 2215 s
            survivor 3, 7 (all)
            survivor 91, 96, 98, 101, 104, 109 (control)
    SIGNOFF PASS dmp_part_c60: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

=============================  ==============  ==============
Figure                         RL14            RL16
=============================  ==============  ==============
Cells at synthesis             21,905          20,929
Scan netlist, share of core    65.7%           60.1%
Placed, share of core          not recorded    63.6%
Setup, worst (func SS)         +5.9 ps         +0.4 ps
Hold, worst (func FF)          +0.4 ps         +2.4 ps
Workload power                 5.744 mW        3.865 mW
IR drop, VDD / VSS             not recorded    0.35% / 0.26%
Coverage, lines / branches     not recorded    99.3% / 98.9%
Mutants, all / control         28 / 14 of      28 / 14 of
                               30 / 20         30 / 20
=============================  ==============  ==============

4 Own checks and views
======================

::

    FAIL utilization dmp_part scan_swap: cells 60.1% of 6510.1 um2 of core (at most 59%, the outline's 58% and 1 point)
    check_floorplan: FAIL utilization: 63.6% of 6510 um2, target 58% within 5 points
    PASS latency: worst 27 core cycles (limit 40), typical 23, best 23, over 5832 REs, MF_LANES 1, CARRIER_PRB 162
    PASS flat_timing func final: worst setup 12.0 ps (SS), worst hold 4.1 ps (FF), ...
    PASS flat_timing shift final: worst setup 1957.1 ps (SS), worst hold 4.1 ps (FF), ...

Every other own check passed. The reset path that RL14 missed by 35.0 ps
now meets the top's bound in flat timing, which the flow's top closes with
+32.2 ps of setup at SS. ``make views`` wrote the views with their
manifest, and they read within 3.0 ps of flat timing in every class, with
no boundary row of negative flat slack.

5 Top
=====

The top's release run passed every check of the sign-off command:

::

    PASS  slack        45 of 45 items passed, 3832 s
    PASS  mutants      2 of 2 items passed, 3997 s
    PASS  ir           2 of 2 items passed, 6053 s
    PASS  routing      5 of 5 items passed, 6670 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dmp_top_c60: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=============================  ==============  ==============
Figure                         RL14            RL16
=============================  ==============  ==============
Cells at synthesis             29,399          29,320
Setup, worst (func SS)         +29.2 ps        +40.8 ps
Hold, worst (FF)               +2.2 ps         +1.4 ps
Workload power, partitions in  97.74 mW        90.73 mW
IR drop, VDD / VSS             1.07% / 1.08%   1.16% / 1.05%
Coverage, lines / branches     99.5% / 99.0%   99.5% / 99.0%
Mutants, all / control         27 / 16 of      27 / 16 of
                               30 / 20         30 / 20
Testbench time, twelve runs    not recorded    167 s
=============================  ==============  ==============

6 Result
========

Both levels of the derivative pass the sign-off command with the release
bars on the second layout, and every own check but the partition's
utilization passes. The derivative is not signed off: its partition misses
the outline target after the three attempts of UT1 (listed as
``utilization``).
