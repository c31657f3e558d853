.. ============================================================================
.. RC1.rst
.. Block and grade rebuilt at the derivative's commit
.. ============================================================================

===============================================
RC1, block and grade at the derivative's commit
===============================================

1 Run
=====

The derivative's define, its RTL change at one lane and its flow rules must
leave the released block and grade as they are. RC1 rebuilt both, without
sign-off, in a fresh clone of commit 5079602 with no build folder, pinned to
cores 8 to 14, from 06:26 UTC on 2026-12-25:

::

    make THREADS=8 ROUTE_THREADS=8 build/dmp_top/eco.def build/dmp_part/final.gds \
         build/dmp_top/final.gds build/dmp_top/eco.gds
    make THREADS=8 ROUTE_THREADS=8 base-check
    make GRADE=1250 THREADS=6 ROUTE_THREADS=6 build/dmp_top_1250/final.def \
         build/dmp_part_1250/final.gds build/dmp_top_1250/final.gds

The thread counts are those of RL5 and RL6. The block took 4 min 49 s to its
patched GDS, and the grade ended at 06:37 UTC. Every step ended with exit
status 0.

2 Netlists and layouts
======================

The synthesized netlists and the final DEFs equal those of the release runs,
as given in the following table.

===============================  ================================  ===========
File                             MD5 in RC1                        Equal to
===============================  ================================  ===========
dmp_part/synth.v                 ac5d222c5a986ff9fa5db3b18c1bcaa0  RL5
dmp_top/synth.v (1.0 base)       dc0dc02ab4b16a253130247ad35ad28d  RL5
dmp_top/eco_synth/synth.v        7d9a78beb36c983c7ad67fc0d281a77a  RL5
dmp_part/final.def               302a8295ad23d6cbab58775595bf3d28  RL1, RL5
dmp_top/final.def                80e54591ddd80a72b14b888954b64cc3  RL1, RL5
dmp_top/eco.def                  17b50bdf5272342b1fd7ed109352ccf0  RL2, RL5
dmp_part_1250/final.def          de7b92dd679066daa5a2df764e6ad26d  RL4, RL6
dmp_top_1250/final.def           1e0ea1031e7b02b9cafce948ea243162  RL4, RL6
===============================  ================================  ===========

``make base-check`` passed on all three block sums:

::

    PASS base build/dmp_part/final.def 302a8295ad23d6cbab58775595bf3d28
    PASS base build/dmp_top/final.def 80e54591ddd80a72b14b888954b64cc3
    PASS base build/dmp_top/eco.def 17b50bdf5272342b1fd7ed109352ccf0

3 GDS with fixed dates
======================

The GDS is now written with zero dates in its library and structure
records. A second build of the block, in the project's own build folder,
ran the block's flow again from synthesis at 8 threads on cores 12 to 14,
from the sources that became commit 5576e26 (which changed only the
derivative's views beyond 5079602).
Both builds gave the same GDS, byte for byte:

==================  ================================  ================================
GDS                 RC1                               Second build
==================  ================================  ================================
dmp_part/final.gds  ff8aec5303238a5d86ffdf0626fd0b36  ff8aec5303238a5d86ffdf0626fd0b36
dmp_top/final.gds   c480a037fdff34d14f8dea1d7f6544a1  c480a037fdff34d14f8dea1d7f6544a1
dmp_top/eco.gds     f7d7957dc233b5699be738768a4af875  f7d7957dc233b5699be738768a4af875
==================  ================================  ================================

The grade's GDS in RC1 are 0525cc89... (partition) and 082d295f... (top).
The GDS of RL5 and RL6 carry their write dates and so differ from these in
those records, as they did from RL3's and RL4's. The hand-off manifest now
gives each view's MD5, the GDS among them.

4 After the derivative's hold margin
===================================

Commit 49d8604 made the margin of the top's routed hold repair a setting,
which stays 2 ps for the block and the grade. The same clone was brought to
49d8604 and the stages that changed were run again at the same thread
counts: the top's detailed route of the block (then its patch) and of the
grade. The three top DEFs still equal the release runs' (80e54591...,
17b50bdf... and 1e0ea103...), and ``make base-check`` passed again. The
partitions' stages did not change.

5 Not run
=========

No sign-off run, own check or view was run on these builds. RL5 and RL6
judged the same layouts.
