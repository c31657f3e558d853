.. ============================================================================
.. T4.rst
.. Top placement on the updated RTL
.. ============================================================================

=====================================
T4, top, updated RTL
=====================================

1 Result
========

With the partition of P3 and the RTL of the same day, the top synthesized to
29,525 cells (7,426 registers) with LVT, RVT and SLVT. The die is 520.5 x
259.7 um around partitions of 113.6 x 71.3 um. Placed timing at SS is given
in the following table.

=======  ==================  =========  ========  ====================
Mode     Worst setup slack   TNS        Hold      Cell area
=======  ==================  =========  ========  ====================
func     +16.9 ps            0          -8.2 ps   5,932 um2, 43.1%
shift    +1,991.4 ps         0          -8.2 ps   5,932 um2
=======  ==================  =========  ========  ====================

check_floorplan passed every item.

2 Early sign-off
================

The early run passed lock, placement (taps), sdc and exceptions, and failed
constrained on 13 scan inputs in both modes:

::

    fail endpoints/func: 13 endpoints are unconstrained: u_eq.out_tag[10]$_DFF_P_/SI, u_eq.out_tag[3]$_DFF_P_/SI, ...

Each is fed by a flip-flop of ``u_llr.out_tag``, whose clock gate
``u_llr.u_icg_tag`` has its enable tied low in the synthesized netlist, so
those registers never clock and launch nothing. The enable
(``in_valid & (in_component == 2'd3)``) is constant in the RTL as
synthesized, which is for the RTL's owners to settle.

An earlier early run had also failed on the shift mode, where the
partitions' views keep rx_clk and ring_clk as clock pins. Those top ports are
now further sources of the shift clock, and the top's scan ports have a
functional budget in its configuration.
