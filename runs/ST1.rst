.. ============================================================================
.. ST1.rst
.. Whole sign-off run of the top on run T9
.. ============================================================================

==========================================
ST1, top, whole sign-off run
==========================================

1 Run
=====

``signoff run signoff/dmp_top.toml -j 10 --record`` was started on the
layout of T9, from a checkout of the commit that carries T9's constraints
and configuration, with the partition's views and GDS of R4. A first whole
run on the layout of T8 had failed rtl and every gate-level run, which led
to T9. The first part of this record was written while the run was still going.
The run ended after 62 minutes, and its last checks are given in section 4.

2 Checks finished
=================

The finished checks, as the run printed them, are:

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 45 s
    PASS  structure    7 of 7 items passed, 48 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  bench        19 of 19 items passed, 127 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 149 s
    PASS  coverage     3 of 3 items passed, 192 s
    PASS  placement    4 of 4 items passed, 407 s
    PASS  rtl          7 of 7 items passed, 466 s
    PASS  gatesim      20 of 20 items passed, 521 s
    PASS  crossings    13 of 13 items passed, 694 s
    PASS  grid         7 of 7 items passed, 806 s
    PASS  lvs          7 of 7 items passed, 897 s
    FAIL  mutants      1 of 2 items passed, 1485 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); see build/signoff/dmp_top/mutants/mutants.csv
    PASS  drc          3 of 3 items passed, 1489 s
    PASS  macros       15 of 15 items passed, 1677 s
    PASS  power        9 of 9 items passed, 2145 s

3 Reading
=========

The netlist now matches the RTL (rtl, equiv) and passes every testbench run
at gate level from three random starts and from all ones, on the
synthesized and the final netlist. LVS and DRC pass on the merged GDS with
the partition's. The one failure so far is the mutant bar: 25 of 30 mutants
over all modules are caught against 26 needed. It stands in signoff/pending.
The level check will not pass while the partition's last whole run (SP1)
is not a pass, though its two failures have been mended and passed on their
own.

4 End of the run
================

The run ended SIGNOFF FAIL with 26 checks passed. Its last checks printed:

::

    PASS  slack        45 of 45 items passed, 2283 s
    PASS  ir           2 of 2 items passed, 2972 s
    PASS  clocks       16 of 16 items passed, 3432 s
    FAIL  constrained  17 of 19 items passed, 3432 s
            fail endpoints/func: 32 endpoints are unconstrained: scan_out[0], scan_out[10], ...
            fail endpoints/shift: 32 endpoints are unconstrained: scan_out[0], scan_out[10], ...
    PASS  routing      5 of 5 items passed, 3736 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail dmp_part: build/signoff/dmp_part/report.json says FAIL
    figures: power_mw=108.91 setup_slack_ns=0.042009 hold_slack_ns=0.010071 timed_endpoints=35708
    SIGNOFF FAIL dmp_top (not signed off): 26 passed; failed: mutants, constrained, levels

The 32 unconstrained endpoints are the partitions' scan outputs. The
partition's views were written with scan_en held at 0, so they had no arcs
to those pins. R5 and T10 mend this.
