.. ============================================================================
.. T3.rst
.. Top placement with SLVT cells
.. ============================================================================

=====================================
T3, top, LVT, RVT and SLVT
=====================================

1 Result
========

The top was synthesized and placed with SLVT cells beside LVT and RVT. It
gave 45,216 cells at synthesis and met setup in both modes at placement.
SLVT cells are 16.4% of the placed instances, taps included, against the
limit of 32%.

::

    dmp_top mode func corner SS worst_ps 19.1 wns_ps 0.0 tns_ps 0.0 hold_ps -8.2 cell_area_um2 8327
    dmp_top mode shift corner SS worst_ps 1997.5 wns_ps 0.0 tns_ps 0.0 hold_ps 7.4 cell_area_um2 8327

The comparison with T2 is given in the following table.

=====  ============  ===========  =========  ===========  ==========
Run    Vt            func worst   func TNS   Cell area    SLVT share
=====  ============  ===========  =========  ===========  ==========
T2     LVT, RVT      -44.1 ps     -3,066.9   8,656 um2    0%
T3     + SLVT        +19.1 ps     0          8,327 um2    16.4%
=====  ============  ===========  =========  ===========  ==========

The die is 514.0 x 256.5 um (2.00:1), cells fill 45.3% of the core, and
check_floorplan passed every item.

2 Decision
==========

The top keeps SLVT in its mix (TOP_VTS). The partition keeps LVT and RVT.

3 Not checked
=============

The clocks were ideal and hold was not repaired. The synthesized top holds
2.5 times the planned 18,000 cells, which is for the RTL's owners to explain
or reduce.
