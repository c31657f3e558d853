.. ============================================================================
.. G7.rst
.. 1.25 GHz partition on LVT and RVT alone
.. ============================================================================

======================================
G7: grade partition without SLVT
======================================

G7 built the grade's partition with ``PART_VTS="L R"`` in a build folder of
its own (``make GRADE=1250 BUILD=... PART_VTS="L R" THREADS=4 part-route``),
to see whether SLVT was needed at all once est_rdata was unpadded. It was
not. The partition met timing with more room than with SLVT, for about 3%
more cell area (4,994.4 um2 in G7's flow report, 4,852.5 um2 in G6's
sign-off).

=============================  ===============  ===============
Figure                         G6 (L, R, SL)    G7 (L, R)
=============================  ===============  ===============
Setup, func SS (flow report)   +11.1 ps         +12.7 ps
Hold, FF (flow report)         +5.8 ps          +5.6 ps
Hold-fix cells (cell report)   1.93%            2.17% (G8)
=============================  ===============  ===============

SLVT trades leakage for speed, and here it gained nothing at the end of the flow,
so the grade's partition keeps the block's flavors, and its abstract keeps
the block's obstructions. G8 rebuilt it so at 8 threads and gave the same
figures.
