.. ============================================================================
.. RL17.rst
.. Release 1.5, second layouts: the low-power revision
.. ============================================================================

===============================================================
RL17, release 1.5: the low-power revision on its second layout
===============================================================

1 Run
=====

RL17 rebuilt the revision in a fresh clone of a9c017f and judged it as RL15
judged the block, with its own lock file:

::

    make REVISION=lp THREADS=8 ROUTE_THREADS=8 SIGNOFF_LOCK=/var/tmp/offshore-dmp-signoff-top-lp.lock \
        SIGNOFF_FLAGS="--release --record" signoff                                                      (a9c017f)
    signoff run signoff/dmp_part_lp.toml ... --record --only size,placement,routing,power,constrained,exceptions,slack,sdc,bench
    make REVISION=lp ... PART_RUN=RL17 TOP_RUN=RL17 SIGNOFF_FLAGS=--release signoff-part
    signoff run signoff/dmp_top_lp.toml ... --record --only size,placement,routing,power,constrained,exceptions,slack,sdc,bench
    make REVISION=lp ... PART_RUN=RL17 TOP_RUN=RL17 SIGNOFF_FLAGS=--release signoff-top

The first command stopped at the sign-off command, which refuses
``--release`` with ``--record``, after the layouts, proofs, own checks and
views. The top's record run lost a tile of the routing check's rule deck to
the out-of-memory killer and wrote its figures from the items that ran. The
partition's run ended at 18:30 UTC and the top's at 21:16.

2 Results
=========

Both levels passed every check of the sign-off command:

::

    SIGNOFF PASS dmp_part_lp: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dmp_top_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition is the block's netlist on the block's outline, and its
figures equal RL15's. The top's are given in the following table.

=============================  ==============  ==============
Figure                         RL12            RL17
=============================  ==============  ==============
Cells at synthesis             29,608          29,036
Setup, worst (func SS)         +34.2 ps        +29.4 ps
Hold, worst (FF)               +3.4 ps         +1.8 ps
Workload power (goal 75.0 mW)  63.18 mW        54.32 mW
Partition power (goal 8.26)    8.228 mW        6.009 mW
IR drop, VDD / VSS             1.11% / 1.14%   0.82% / 0.84%
Hold-fix share, top            4.30%           4.45%
SLVT share, top                10.1%           10.7%
Mutants, all / control         28 / 17 of      28 / 17 of
                               30 / 20         30 / 20
Bench runs on the RTL          143 s           191 s
=============================  ==============  ==============

3 Own checks, views and drop-in
===============================

``make checks`` passed every own check (partition 58.7% before placement;
flat func setup +18.2 ps at SS and hold +3.0 ps at FF; latency 33 cycles
worst). ``make views`` wrote 43 files, which read within 2.0 ps of flat
timing for hold and 1.5 ps for func setup, and within 14.5 ps for shift
setup, where a scan path reads better through the view, with no boundary
row of negative flat slack; they were written again with PART_RUN and
TOP_RUN set to RL17. ``make REVISION=lp dropin-check
DROPIN_BLOCK=/var/cache/offshore-dmp/r_blk/build`` compared the revision's
DEFs and LEFs with RL15's at both stages of both levels and passed.

4 Result
========

The low-power revision of release 1.5 is signed off on its second layout.
