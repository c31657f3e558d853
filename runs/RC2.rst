.. ============================================================================
.. RC2.rst
.. Block and grade rebuilt at release 1.3's commit
.. ============================================================================

=================================================
RC2, block and grade at release 1.3's commit
=================================================

1 Run
=====

Since RC1 the Makefile changed twice in ways that the block's and the
grade's builds read: the sign-off recipes were split so that a dry run
starts nothing (f246658), and the views gained a DEF and are built again
when the routed products change (c06ad0a, 6958c91). RC2 therefore rebuilt
both from nothing, without sign-off, in a fresh clone of commit 64f1e5a,
the commit of release run RL7, with no build folder, pinned to cores 0 to
6, from 10:38:52 to 10:49:49 UTC on 2026-12-25:

::

    make THREADS=8 ROUTE_THREADS=8 build/dmp_top/eco.def build/dmp_part/final.gds \
         build/dmp_top/final.gds build/dmp_top/eco.gds
    make THREADS=8 ROUTE_THREADS=8 base-check
    make GRADE=1250 THREADS=6 ROUTE_THREADS=6 build/dmp_top_1250/final.def \
         build/dmp_part_1250/final.gds build/dmp_top_1250/final.gds

The thread counts are those of RL5 and RL6. Every step ended with exit
status 0.

2 Netlists and layouts
======================

The synthesized netlists, the final DEFs and the block's GDS equal those of
the release runs and of RC1, as given in the following table.

===============================  ================================  ===========
File                             MD5 in RC2                        Equal to
===============================  ================================  ===========
dmp_part/synth.v                 ac5d222c5a986ff9fa5db3b18c1bcaa0  RL5, RC1
dmp_top/synth.v (1.0 base)       dc0dc02ab4b16a253130247ad35ad28d  RL5, RC1
dmp_top/eco_synth/synth.v        7d9a78beb36c983c7ad67fc0d281a77a  RL5, RC1
dmp_part/final.def               302a8295ad23d6cbab58775595bf3d28  RL1, RL5
dmp_top/final.def                80e54591ddd80a72b14b888954b64cc3  RL1, RL5
dmp_top/eco.def                  17b50bdf5272342b1fd7ed109352ccf0  RL2, RL5
dmp_part_1250/final.def          de7b92dd679066daa5a2df764e6ad26d  RL4, RL6
dmp_top_1250/final.def           1e0ea1031e7b02b9cafce948ea243162  RL4, RL6
dmp_part/final.gds               ff8aec5303238a5d86ffdf0626fd0b36  RC1
dmp_top/final.gds                c480a037fdff34d14f8dea1d7f6544a1  RC1
dmp_top/eco.gds                  f7d7957dc233b5699be738768a4af875  RC1
===============================  ================================  ===========

``make base-check`` passed on all three block sums:

::

    PASS base build/dmp_part/final.def 302a8295ad23d6cbab58775595bf3d28
    PASS base build/dmp_top/final.def 80e54591ddd80a72b14b888954b64cc3
    PASS base build/dmp_top/eco.def 17b50bdf5272342b1fd7ed109352ccf0

3 Not run
=========

No sign-off run, own check or view was run on these builds. RL5 and RL6
judged the same layouts. The block's twelve runs were run on the RTL of
64f1e5a by ``signoff run signoff/dmp_part.toml --only design,bench`` with
an output folder of its own, and all passed (17 of 17 items).
