.. ============================================================================
.. ST2.rst
.. Whole sign-off run of the top on T10
.. ============================================================================

==========================================
ST2, top, whole sign-off run
==========================================

1 Result
========

``signoff run signoff/dmp_top.toml -j 10 --record`` ran every check on the
layout of T10, with the partition of R5 and its passing run SP2, in 63
minutes. It ended SIGNOFF FAIL with 26 checks passed:

::

    FAIL  crossings    12 of 13 items passed, 286 s
            fail static/u_part*.scan_out: scan_out: matches no crossing that an earlier entry has not taken
    OPEN  mutants      1 of 2 items passed, 1532 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  gatesim      20 of 20 items passed, 531 s
    PASS  drc          3 of 3 items passed, 1530 s
    PASS  slack        45 of 45 items passed, 2104 s
    PASS  ir           2 of 2 items passed, 3041 s
    PASS  constrained  19 of 19 items passed, 3353 s
    PASS  clocks       16 of 16 items passed, 3353 s
    PASS  routing      5 of 5 items passed, 3757 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail pending/*: nothing fails under the pending row dmp_top:levels: remove the row
    figures: synth_cells=28836 cell_area_um2=6135.2 power_mw=109.1 setup_slack_ns=0.040662
             hold_slack_ns=0.009889 timed_endpoints=35740

The 32 unconstrained scan outputs of ST1 are gone (constrained passes), and
the level check now finds the partition's run SP2 passing.

2 Cause and fix
===============

Both failures were in the configuration. The static crossing entry for the
partitions' scan outputs matched nothing once func held those pins at 0, and
was removed. The pending row for levels was stale and was removed. The
mutant bar was met afterwards by two new testbench runs (corners and drop),
whose ``--only bench,mutants`` run caught 28 of 30 in the draw "all" and 17
of 20 in "control".

3 Not checked
=============

This run used the ten testbench runs of that time. The layout, the
constraints and the RTL are those of the final run.
