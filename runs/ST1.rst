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
to T9. This record was written while the run was still going: the checks
below had finished, and routing, the timing group, IR drop, levels and
record had not.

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
