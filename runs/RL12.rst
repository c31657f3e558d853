.. ============================================================================
.. RL12.rst
.. Release 1.5: the low-power revision signed off
.. ============================================================================

====================================================
RL12, release 1.5: the low-power revision signed off
====================================================

1 Run
=====

RL12 ran the sign-off of the revision with the release bars on RL10's
layouts. RL10's clone (a fresh clone of 0563172 built with ``make
REVISION=lp THREADS=8 ROUTE_THREADS=8 part-route top-route``) moved forward
to e280ad7, which changed no input of a layout stage, and the whole of
``make signoff-run`` ran as one command beside RL11:

::

    make REVISION=lp THREADS=8 ROUTE_THREADS=8 PART_RUN=RL12 TOP_RUN=RL12 SIGNOFF_FLAGS=--release \
        SIGNOFF_LOCK=/var/tmp/offshore-dmp-signoff-top-lp.lock signoff-run

The top's run took a lock file of its own, so that it ran beside RL11's top
run. It started at 10:27 UTC on 2026-12-26; the partition's run ended at
11:05 and the top's at 12:47. The own checks and the views followed, and
then the drop-in comparison against RL11's build:

::

    make REVISION=lp THREADS=8 ROUTE_THREADS=8 dropin-check DROPIN_BLOCK=<RL11's build folder>

2 Partition
===========

The revision's partition is the block's netlist and layout. Its run gave
RL11's verdict and figures, 14 of 20 control mutants (the bar) and 29 of 30
others, and met the power goal:

::

    PASS  goals        3 of 3 items passed
            power_mw: 8.2277 (at most 8.26)
    SIGNOFF PASS dmp_part_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

3 Top
=====

Every check passed, and both power goals were met:

::

    PASS  levels       1 of 1 items passed
            dmp_part: build/signoff/dmp_part_lp/report.json says PASS
    PASS  goals        4 of 4 items passed
            power_mw: 63.177 (at most 75)
    SIGNOFF PASS dmp_top_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures are given in the following table, beside RL10's.

=============================  ==============  ==============
Figure                         RL10            RL12
=============================  ==============  ==============
Cells at synthesis             29,608          29,608
Setup, worst (func SS)         +34.2 ps        +34.2 ps
Hold, worst (FF)               +3.4 ps         +3.4 ps
Workload power, partitions in  63.21 mW        63.18 mW
Partition power                8.235 mW        8.228 mW
IR drop, VDD / VSS             1.11% / 1.14%   1.11% / 1.14%
Clock latency, skew (SS)       415.0, 63.8 ps  415.0, 63.8 ps
Coverage, lines / branches     99.8% / 99.1%   99.8% / 99.1%
Mutants, all / control         28 / 17 of      28 / 17 of
                               30 / 20         30 / 20
=============================  ==============  ==============

4 Own checks, views and drop-in
===============================

``make REVISION=lp checks`` ran for the first time in release 1.5. Every
own check passed but the partition's utilization, which is the block's
(pending list):

::

    FAIL utilization dmp_part scan_swap: cells 64.5% of 7703.8 um2 of core (at most 59%, the outline's 58% and 1 point)
    PASS hold_cells dmp_top final: 3731 cells, 253.4 um2, 4.30% of 5897.7 um2 of standard cells, spares aside (limit 10%)
    PASS slvt_share dmp_top final: 3890 of 38363 cells, 10.1% (limit 32%)
    PASS scan_shift dmp_top final: 40 chains of 933 to 1006 flip-flops, 200 or more bits each, length and inversion as recorded
    PASS xprop final-netlist: 0 unknown of 198527 control output samples after reset, ring frame returned
    PASS latency: worst 33 core cycles (limit 40), typical 29, best 29, over 9828 REs, MF_LANES 2, CARRIER_PRB 273
    PASS flat_timing func final: worst setup 8.8 ps (SS), worst hold 5.2 ps (FF), ...
    PASS flat_timing shift final: worst setup 1924.8 ps (SS), worst hold 4.7 ps (FF), ...

Flat setup reads 8.8 ps, against the block's 23.4 ps; the path was not
looked into, and it meets the target. ``make REVISION=lp views`` wrote 43 files with their manifest (runs
RL12), and the views read within 3.0 ps of flat timing in every class, with
no boundary row of negative flat slack. The drop-in comparison passed at
both levels and both stages: the top's 520 pins, their order and its 19
macros equal the block's in the final DEF, and its view's 522 LEF pins
equal the block's.

5 Not done
==========

The revision's idle power (``make REVISION=lp idle-power``) was not run
again in release 1.5. CI was not run on this commit before it was
recorded.
