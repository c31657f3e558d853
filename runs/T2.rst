.. ============================================================================
.. T2.rst
.. Top placement with bounded scan crossings
.. ============================================================================

=====================================
T2, top, LVT and RVT
=====================================

1 Result
========

With the crossing bound of T1 and the partition of P2, synthesis gave 46,591
cells and placement missed by 44.1 ps in mode ``func``, at the edge of the 5%
target. Every failing path lies inside the equalizer's product stages.

::

    Startpoint: u_eq.z_high_3[2]$_DFF_P_   Endpoint: u_eq.acc_4[37]$_DFF_P_   -44.15   slack (VIOLATED)
    Startpoint: u_eq.z_2[67]$_DFF_P_       Endpoint: u_eq.low_3[57]$_DFF_P_   -43.78   slack (VIOLATED)

The comparison with T1 is given in the following table.

=====  ===========  ============  ========  =========
Run    func WNS     func TNS      Hold      Shift WNS
=====  ===========  ============  ========  =========
T1     -634.5 ps    -8,617.5 ps   -8.2 ps   0
T2     -44.1 ps     -3,066.9 ps   -8.2 ps   0
=====  ===========  ============  ========  =========

2 Decision
==========

The paths are short of time by their logic, not by wire, so the next run adds
SLVT cells to the top's synthesis and repair.
