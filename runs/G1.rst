.. ============================================================================
.. G1.rst
.. First placement and tree of the 1.25 GHz partition
.. ============================================================================

=====================================
G1: grade partition, first pass
=====================================

1 Run
=====

G1 placed the block's synthesized partition (MD5 ac5d222c..., the netlist of
RL1 and RL2) at 0.800 ns with LVT, RVT and SLVT allowed,
``make GRADE=1250 THREADS=8 part-place part-route`` on commit a302aee. Each
stage took under a minute on this machine.

2 Result
========

Placement met setup with ideal clocks, and the tree stage met it by 0.4 ps,
but hold in shift missed by 18.4 ps and the tree's hold repair gave up:

.. code-block:: text

   clock_tree: func_SS  setup      0.4 ps  hold     23.5 ps
   clock_tree: shift_SS setup   2162.7 ps  hold    -18.4 ps
   [WARNING RSZ-9487] That is taken back: setup repair did not win the slack back.

The 128 missing ends were u_est_port.rdata_q[*]/D. The grade's func
constraints give est_rdata a minimum input delay of 180 ps, but the shift
constraints still gave it 0, and the scan flop's D pin is timed in shift
too. Hold repair padded est_rdata for shift (two LVT buffers an input, about
40 ps at SS), which then took the func setup of the same path to +0.06 ps.
Detailed routing then stopped on fill (DPL-0050, no filler for the SLVT
implant), because the partition's fill named LVT and RVT fillers only.

3 Fix
=====

est_rdata comes from the top's macros in every mode, so the grade's shift
constraints give it the same 180 ps minimum (G2). The fill takes the
fillers of every flavor that the level uses (commit 97f8415).

===============================  ===========  ===========
Figure                           G1           G2
===============================  ===========  ===========
Setup SS after the tree (ps)     +0.4         +7.0
Hold shift SS after the tree     -18.4        +26.8
Setup SS, global route           +0.1         +18.6
===============================  ===========  ===========
