.. ============================================================================
.. G6.rst
.. 1.25 GHz grade closed, drop-in comparison failed
.. ============================================================================

=========================================
G6: grade closed, not yet a drop-in
=========================================

1 Run
=====

G6 rebuilt the partition from its tree with the port buffers put back after
setup repair (commit e2bbca6), and the top on its new views with the reset
bound and the 15 ps margin (commit b4e2915), at 8 threads. It then ran
``make GRADE=1250 checks``, ``make GRADE=1250 views``, the partition's
sign-off and ``make GRADE=1250 dropin-check``.

2 Result
========

Timing closed at both levels and every own check passed.

==================================  ===========  ===========
Figure                              Partition    Top
==================================  ===========  ===========
Setup, func SS (flow report, ps)    +11.1        +25.4
Hold, FF (flow report, ps)          +5.8         +6.9
Hold-fix cells (cell report)        1.93%        4.52%
SLVT cells                          6.3%         21.7%
Flat timing func, setup SS / hold   +11.1 / +5.8
FF (ps)
==================================  ===========  ===========

The partition's sign-off passed 27 checks and failed ``record`` alone,
because runs/signoff.csv held no row for the new level. The drop-in
comparison failed at both levels:

.. code-block:: text

   dmp_part: OBS gained 2 [LAYER SLVTN RECT 0 0 113.616 71.28;
             LAYER SLVTP RECT 0 0 113.616 71.28]
   FAIL def_pins           365 of 520 equal, 155 changed, 0 missing, 0 extra
       desc_data[13]: place ( 42 12108 ) N -> ( 42 86700 ) N (moved 0 74592)

The partition's abstract obstructs every implant layer in use, and its SLVT
cells added two. The top's pin placer follows the netlist, and the grade's
top is the 1.1 synthesis where the block's base is the 1.0 one, so 155 of
520 pins moved within their edges.

3 Fix
=====

The partition was tried on LVT and RVT alone (G7), and the top takes the
block's pins from a record of the RL1 top's placement
(flow/dmp_top_pins.tcl, commit a0bfd9e).
