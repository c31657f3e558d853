.. ============================================================================
.. RC3.rst
.. Block, grade and derivative rebuilt at release 1.4's commit
.. ============================================================================

=============================================================
RC3, block, grade and derivative at release 1.4's commit
=============================================================

1 Run
=====

The low-power revision changed files that the released designs' builds
read: the RTL of the top's units (behind DMP_LP), the top's clock-tree
script (the memory gates), the Makefile and the flat-timing and view
scripts. RC3 therefore rebuilt the block, the grade and the derivative from
nothing, without sign-off, in a fresh clone of commit 972300b, the commit
of release run RL8, with no build folder, pinned to cores 12 to 14, from
17:03:55 to 17:19:36 UTC on 2026-12-25:

::

    make THREADS=8 ROUTE_THREADS=8 build/dmp_top/eco.def build/dmp_part/final.gds \
         build/dmp_top/final.gds build/dmp_top/eco.gds
    make THREADS=8 ROUTE_THREADS=8 base-check
    make GRADE=1250 THREADS=6 ROUTE_THREADS=6 build/dmp_top_1250/final.def \
         build/dmp_part_1250/final.gds build/dmp_top_1250/final.gds
    make DERIVATIVE=c60 THREADS=8 ROUTE_THREADS=8 build/dmp_top_c60/final.def \
         build/dmp_part_c60/final.gds build/dmp_top_c60/final.gds

The thread counts are those of RL5, RL6 and RL7. Every step ended with exit
status 0. The same commands had run at commit caf69a2, before the
revision's record and documents, from 16:11:50 to 16:29:38 UTC, with the
same sums.

2 Netlists and layouts
======================

The synthesized netlists and final DEFs equal those of the release runs, as
given in the following table, and so do the GDS files of RC2 and RL7.

===============================  ================================  ===========
File                             MD5 in RC3                        Equal to
===============================  ================================  ===========
dmp_part/synth.v                 ac5d222c5a986ff9fa5db3b18c1bcaa0  RL5, RC2
dmp_top/synth.v (1.0 base)       dc0dc02ab4b16a253130247ad35ad28d  RL5, RC2
dmp_top/eco_synth/synth.v        7d9a78beb36c983c7ad67fc0d281a77a  RL5, RC2
dmp_part/final.def               302a8295ad23d6cbab58775595bf3d28  RL1, RL5
dmp_top/final.def                80e54591ddd80a72b14b888954b64cc3  RL1, RL5
dmp_top/eco.def                  17b50bdf5272342b1fd7ed109352ccf0  RL2, RL5
dmp_part_1250/final.def          de7b92dd679066daa5a2df764e6ad26d  RL4, RL6
dmp_top_1250/final.def           1e0ea1031e7b02b9cafce948ea243162  RL4, RL6
dmp_part_c60/synth.v             49be92be716d99a7a0ea927157787fc2  RL7
dmp_top_c60/synth.v              e4fc7e9db928375eda18f7d6ebbfc4c6  RL7
dmp_part_c60/final.def           f6d0c785ee3fbe9483d91286a209ea5e  DS2, RL7
dmp_top_c60/final.def            396cb11c890043478d3e6eeb0995863d  DS2, RL7
dmp_part/final.gds               ff8aec5303238a5d86ffdf0626fd0b36  RC2
dmp_top/final.gds                c480a037fdff34d14f8dea1d7f6544a1  RC2
dmp_top/eco.gds                  f7d7957dc233b5699be738768a4af875  RC2
dmp_part_c60/final.gds           97be8a5147c32849a106d8657d1d19a0  RL7
dmp_top_c60/final.gds            06d4acf5fae9102ca498038a4c5c0bce  RL7
===============================  ================================  ===========

``make base-check`` passed on all three block sums:

::

    PASS base build/dmp_part/final.def 302a8295ad23d6cbab58775595bf3d28
    PASS base build/dmp_top/final.def 80e54591ddd80a72b14b888954b64cc3
    PASS base build/dmp_top/eco.def 17b50bdf5272342b1fd7ed109352ccf0

3 Not run
=========

No sign-off run, own check or view was run on these builds. RL5, RL6 and
RL7 judged the same layouts.
