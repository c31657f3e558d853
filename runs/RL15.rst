.. ============================================================================
.. RL15.rst
.. Release 1.5, second layouts: the block
.. ============================================================================

=================================================
RL15, release 1.5: the block on its second layout
=================================================

1 Run
=====

RL11 had signed off the block with the sign-off command while the project's
own utilization check failed (64.5% of the partition's frozen core against
58% within 1 point), so the block was not signed off by the requirements'
definition. The partitions are now synthesized with the small drives and
the clock gates of run UT1 (525b1b1, a9c017f). RL15 rebuilt both levels in
a fresh clone of a9c017f and judged them:

::

    make THREADS=8 ROUTE_THREADS=8 SIGNOFF_FLAGS="--release --record" signoff          (a9c017f)
    signoff run signoff/dmp_part.toml -D design=designs/dmp_part.json -j 8 --record \
        --only size,placement,routing,power,constrained,exceptions,slack,sdc,bench --out build/signoff/rec_dmp_part
    make THREADS=8 ROUTE_THREADS=8 PART_RUN=RL15 TOP_RUN=RL15 SIGNOFF_FLAGS=--release signoff-part
    signoff run signoff/dmp_top.toml -D design=design.json -j 8 --record \
        --only size,placement,routing,power,constrained,exceptions,slack,sdc,bench --out build/signoff/rec_dmp_top
    make THREADS=8 ROUTE_THREADS=8 PART_RUN=RL15 TOP_RUN=RL15 SIGNOFF_FLAGS=--release signoff-top

The first command built every level from a clean build to GDS, ran the
proofs, the own checks and the views, and stopped at the sign-off command,
which refuses ``--release`` and ``--record`` together ("CI and releases
compare figures with the record; write it in a run of your own"). The
figures were then recorded by the runs with ``--only``, each in a folder of
its own, and the release runs followed in the same clone, against the
clone's runs/signoff.csv, whose rows were then committed unchanged. The
runs started at 17:00 UTC on 2026-12-26, beside the revision's, the
grade's and the derivative's (RL16 to RL18).

2 Partition
===========

Every check passed:

::

    PASS  slack        39 of 39 items passed, 111 s
    PASS  mutants      2 of 2 items passed, 3292 s
            survivor 7 (all): rtl/dmp_ingress_fifo.v:387: u_fifo.busy stuck at 0
            survivor 91, 97, 101, 104, 109, 111 (control)
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dmp_part: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The mutants are drawn on the RTL, which is unchanged, and the draw and its
survivors are RL11's. The figures are given in the following table.

=============================  ==============  ==============
Figure                         RL11            RL15
=============================  ==============  ==============
Cells at synthesis             25,574          25,047
Scan netlist, share of core    64.5%           58.7%
Placed, share of core          67.3%           61.8%
Cell area, routed              5,448.1 um2     5,096.2 um2
Setup, worst (func SS)         +5.9 ps         +4.4 ps
Hold, worst (func FF)          +2.7 ps         +3.7 ps
Workload power                 8.228 mW        6.009 mW
IR drop, VDD / VSS             0.29% / 0.28%   0.26% / 0.26%
Coverage, lines / branches     100% / 99.4%    100% / 99.4%
Mutants, all / control         29 / 14 of      29 / 14 of
                               30 / 20         30 / 20
Workload throughput            113.90 M RE/s   113.90 M RE/s
=============================  ==============  ==============

The 86 clock gates hold 1,114 registers still between their loads, which
takes 27% off the partition's workload power.

3 Top
=====

The top's record run lost a tile of the routing check's rule deck to the
out-of-memory killer (four top runs were running), and wrote its figures
from the items that ran. The release run passed every check:

::

    PASS  routing      5 of 5 items passed, 6595 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dmp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=============================  ==============  ==============
Figure                         RL11            RL15
=============================  ==============  ==============
Cells at synthesis             28,887          29,350
Setup, worst (func SS)         +34.4 ps        +29.9 ps
Hold, worst (FF)               +2.9 ps         +1.9 ps
Workload power, partitions in  109.21 mW       100.0 mW
IR drop, VDD / VSS             1.14% / 1.17%   0.97% / 1.01%
Coverage, lines / branches     99.8% / 99.4%   99.8% / 99.4%
Mutants, all / control         28 / 17 of      28 / 17 of
                               30 / 20         30 / 20
Bench runs on the RTL          138 s           185 s
=============================  ==============  ==============

The bench took 185 s beside three other top runs, against 138 s in RL11.

4 Own checks and views
======================

``make checks`` passed every own check:

::

    PASS utilization dmp_part scan_swap: cells 58.7% of 7703.8 um2 of core (at most 59%, the outline's 58% and 1 point)
    PASS hold_cells dmp_part final: 2192 cells, 175.8 um2, 3.49% of 5042.7 um2 of standard cells, spares aside (limit 8%)
    PASS hold_cells dmp_top final: 4042 cells, 272.0 um2, 4.60% of 5917.0 um2 of standard cells, spares aside (limit 10%)
    PASS slvt_share dmp_top final: 3628 of 38531 cells, 9.4% (limit 32%)
    PASS latency: worst 33 core cycles (limit 40), typical 29, best 29, over 9828 REs, MF_LANES 2, CARRIER_PRB 273
    PASS flat_timing func final: worst setup 16.4 ps (SS), worst hold 3.0 ps (FF), ...
    PASS flat_timing shift final: worst setup 1932.8 ps (SS), worst hold 3.0 ps (FF), ...
    check_floorplan: pass utilization: 61.8% of 7704 um2, target 58% within 5 points

``make views`` wrote 43 files with their manifest. The views read within
2.0 ps of flat timing for hold and 1.5 ps for func setup, and within 37.0
ps for shift setup, where a scan path reads better through the view; no
boundary row has negative flat slack. The first views named no run in
their manifest, and were written again with PART_RUN and TOP_RUN set to
RL15.

At f15518b, the partition's detailed-route stage, whose script and inputs
changed for the derivative, ran again on RL15's global routes in a copy of
the build and wrote the same final DEF.

CI ran ``.ci/run`` in a clean clone of b73f66c with an empty HOME (CI14):
22 steps passed, none listed, none failed, in 1,457 s beside two top
release runs.

5 Result
========

The block of release 1.5 is signed off on its second layout: both levels
pass the sign-off command with the release bars, and every own check
passes.
