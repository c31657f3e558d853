.. ============================================================================
.. P3.rst
.. Partition through the CI flow and placement
.. ============================================================================

============================================
P3, partition, CI flow and placement
============================================

1 Result
========

The RTL had changed again, and synthesis gave 23,902 cells (7,001 registers,
3,956 um2). The core came out at 256 rows of 2,064 sites (111.5 x 69.1 um),
and 6,991 flip-flops form eight chains of 873 or 874 with two lockup
latches. Placed timing at SS is given in the following table.

=======  ==================  =========  ========  ====================
Mode     Worst setup slack   TNS        Hold      Cell area
=======  ==================  =========  ========  ====================
func     +39.9 ps            0          -8.7 ps   4,615 um2, 59.9%
shift    +2,178.0 ps         0          -33.4 ps  4,615 um2
=======  ==================  =========  ========  ====================

The early sign-off run on this layout passed lock, placement (taps), sdc,
constrained and exceptions in both modes.

2 Unconstrained strap register
==============================

The CI checks failed at first on two endpoints:

::

    ci_checks: FAIL func: Warning: There are 2 unconstrained endpoints.
      part_id_q[0]$_DFF_P_/D
      part_id_q[1]$_DFF_P_/D

The RTL now registers part_id on entry, and the false path from the strap,
set in P2, left that register's input untimed. The false path was removed,
and part_id keeps the schedule budget.

3 Equivalence
=============

The first job proved the stitched and placed netlist against the RTL in one
step. It ended without an answer twice, first for want of a named reset and
then with its budget spent:

::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 837 s

The check now runs in two steps that chain: the synthesized netlist against
the RTL, with the synthesis stages as hints, and the placed netlist against
the synthesized one. Both were proved equivalent, with scan_en and test_mode
at 0 and the three resets named, and make ci-flow took 20 s once the layout
existed.

4 Not checked
=============

The clocks were ideal and hold was not repaired.
