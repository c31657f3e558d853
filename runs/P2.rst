.. ============================================================================
.. P2.rst
.. Partition placement with derived port budgets
.. ============================================================================

==========================================
P2, partition, derived port budgets
==========================================

1 Change
========

The core_clk port budgets were rederived from the placed top of run T1 and
set as doc/partition_budgets.rst gives them. part_id got an input delay and a
false path, as a strap. The RTL had changed since P1, and synthesis gave
23,021 cells (3,836 um2).

2 Result
========

The core came out at 254 rows of 2,049 sites again. Placed timing at SS, with
scan flip-flops, clock gates, derates and uncertainty, is given in the
following table.

=======  ==================  =========  ========  ====================
Mode     Worst setup slack   TNS        Hold      Cell area
=======  ==================  =========  ========  ====================
func     +53.5 ps            0          -8.7 ps   4,481 um2, 59.5%
shift    +2,169.6 ps         0          -34.5 ps  4,481 um2
=======  ==================  =========  ========  ====================

::

    dmp_part mode func corner SS worst_ps 53.5 wns_ps 0.0 tns_ps 0.0 hold_ps -8.7 cell_area_um2 4481
    dmp_part mode shift corner SS worst_ps 2169.6 wns_ps 0.0 tns_ps 0.0 hold_ps -34.5 cell_area_um2 4481

The chains hold 855 or 856 flip-flops each. check_floorplan passed every
item on this layout.

3 Not checked
=============

The clocks were ideal, so the slack leaves out skew, and hold was not
repaired. The partition keeps LVT and RVT only, because it has 53.5 ps of
setup margin without SLVT.
