.. ============================================================================
.. DS2.rst
.. Second whole sign-off run of the 60 MHz-carrier derivative
.. ============================================================================

===============================================================
DS2, second whole sign-off run of the 60 MHz-carrier derivative
===============================================================

1 Run
=====

``make DERIVATIVE=c60 signoff THREADS=8 ROUTE_THREADS=8 PART_RUN=DS2
TOP_RUN=DS2 SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit b2c25d9,
with no build folder and with the locked limits beside the clone, from
07:25 UTC on 2026-12-25, pinned to cores 8 to 14, and ended at 08:57 UTC
with exit status 0. Beyond DS1's commit it holds the top's 6 ps margin of
the routed hold repair (49d8604), the derivative's view names and the
partition's mutant row in signoff/pending.

Its partition's sign-off ran beside DS1's top run. Its top run took the lock
file at 07:54:15, after DS1's top run had ended, so the two top runs never
overlapped. ``--record`` wrote both levels' figures to runs/signoff.csv in
the clone, which is why the views' manifest names the commit as dirty; the
file was then committed as it was written.

The partition's final DEF and GDS equal DS1's (f6d0c785... and 97be8a51...).
The top's final DEF is 396cb11c..., the same as the slack trial on DT1's
database after 49d8604.

2 Sign-off
==========

::

    SIGNOFF OPEN dmp_part_c60 (not signed off): 25 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN dmp_top_c60 (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
    (part) OPEN  mutants  fail control: 65 % (at least 70), 13 of 20 caught [open: listed in signoff/pending]
    (top)  OPEN  levels   fail dmp_part: build/signoff/dmp_part_c60/report.json says OPEN
    (top)  PASS  slack    45 of 45 items passed

The top's hold at FF is met, and the only open item is the partition's
control mutants, which the top's levels check carries. Record was not
applicable, since the run wrote the figures it would compare. The figures
are given in the following table.

=============================  ==================  ==================
Figure                         dmp_part_c60        dmp_top_c60
=============================  ==================  ==================
Setup slack, worst             +20.1 ps            +19.7 ps
Hold slack, worst              +2.4 ps             +2.3 ps
Power, workload                5.72 mW             97.36 mW
Static IR drop, worst rail     0.32%               1.07%
Workload throughput            57.03 M RE/s        57.03 M RE/s
Cell area                      4,158.9 um2         5,897.3 um2
Testbench, twelve runs         100.4 s             97.6 s
Mutants, all / control         28 of 30 / 13 of    27 of 30 / 16 of 20
                               20
=============================  ==================  ==================

3 Own checks and views
======================

Every own check passed again. Beside DS1's figures, the top's hold-fix
cells rose to 3,699 (4.44%, limit 10%) and the flat timing's worst hold
to +6.0 ps at FF (func and shift):

::

    PASS hold_cells dmp_top final: 3699 cells, 258.7 um2, 4.44% of 5830.4 um2 (limit 10%)
    PASS slvt_share dmp_top final: 3765 of 37553 cells, 10.0% (limit 32%)
    PASS latency: worst 27 core cycles (limit 40), typical 23, best 23, over 5832 REs
    PASS flat_timing func final: worst setup 12.6 ps (SS), worst hold 6.0 ps (FF)
    PASS views_level build/views_c60: 30 views name their level in file name and header
    views_manifest: 41 files in build/views_c60/MANIFEST.txt

The hand-off views carry the derivative's names (dmp_part_c60.lef,
dmp_top_c60_SS.lib and so on). The clock trees are DS1's, since the hold
repair runs after them; their figures were not measured again.
