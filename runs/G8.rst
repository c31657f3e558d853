.. ============================================================================
.. G8.rst
.. 1.25 GHz grade, closed and a drop-in
.. ============================================================================

=====================================
G8: grade closed as a drop-in
=====================================

1 Run
=====

G8 built the partition on LVT and RVT and the top with the block's pins
(commit a0bfd9e), at 8 threads, from the partition's floorplan on. It then
ran ``make GRADE=1250 checks``, ``views`` (into a fresh folder),
``part-clocks``, ``top-clocks`` and ``dropin-check`` against the block's
results of RL1 and RL2 in the build cache. Sign-off was left to the release
run RL4 of the same layouts.

2 Result
========

Every own check passed, and the drop-in comparison passed at both levels,
placed and final DEF and hand-off LEF alike.

==================================  ===========  ===========
Figure                              Partition    Top
==================================  ===========  ===========
Setup, func SS (flow report, ps)    +12.7        +24.9
Hold, FF (flow report, ps)          +5.6         +6.0
Hold-fix cells (cell report)        2.17%        5.07%
SLVT cells                          0.0%         19.9%
Core insertion SS (ps)              233.2        459.9 flat
Core skew (ps)                      17.9 SS      40.1 top level SS,
                                                 51.8 flat FF
==================================  ===========  ===========

Flat timing met +12.7 ps setup at SS and +5.6 ps hold at FF in func, and
+1,938.2 ps and +5.6 ps in shift. Through the views, the boundary groups
read within 3.4 ps of flat timing in func (fifo_head hold at SS, the view
better). The estimate read keeps +171.7 ps of setup at SS flat, and +64.4 ps
of hold at FF, with no hold-fix cell on any est_rdata input of the
partition, where RL2's partition had 474 on its 128 inputs.
