.. ============================================================================
.. R6.rst
.. Partition with spare cells
.. ============================================================================

==========================================
R6, partition, spare cells
==========================================

1 Cause
=======

A released partition gets metal-only ECOs, and R5 held no spare cell for
them. Spare cells can only be placed while the layout is rebuilt, so the
partition was rebuilt from its frozen outline with spare clusters, and the
top after it.

2 Change
========

- The placement stage places 24 clusters of 19 cells (section 7.3 of the
  block specification) on a 6 x 4 grid over the core, after the scan stitch
  and its incremental global placement and before repair and legalization.
  Inputs are tied to each cluster's own tie cells, and cells and tie nets
  are set dont_touch.
- The placement writes the list of spares, and ``make check-cells`` holds
  every later stage to it.
- The floorplan check leaves the spare flip-flops out of its count of
  flip-flops that must be on a chain.

The run was ``make BUILD=build/h_spare THREADS=4 ROUTE_THREADS=4 part-route
part-views part-clocks``, 1 min 43 s from placement to GDS on four cores,
started from a copy of R5's build, whose earlier stages were reused. The
make that then built the top synthesized the partition again on the RTL
with the sequencer's loss count (section 12 of the block specification).
It gave the same netlist of 23,902 cells and a placement equal byte for
byte, so no later stage ran again. The outline check at scan_swap still
reads 58.0%:

::

    PASS utilization dmp_part scan_swap: cells 58.0% of 7703.8 um2 of core (outline target 58% within 1 point)
    PASS spares dmp_part final: 24 clusters, 456 cells, 53.5 um2, 1.10% of the standard cells, 456 of 456 recorded present with their masters
    PASS hold_cells dmp_part final: 1858 cells, 145.9 um2, 3.00% of 4864.6 um2 of standard cells, spares aside (limit 8%)

The tree builder took the same 4,744 core_clk sinks as in R5, so the spare
flip-flops, with CLK tied low and dont_touch set, stay out of the tree.

3 Result
========

The figures before and after are given in the following table. Timing is
the flow's final report on extracted wires, insertion and skew are the
clock report's, and the cell area includes the spares.

========================  ===================  ===================
Item                      R5                   R6
========================  ===================  ===================
Setup, func SS            +4.0 ps              +4.5 ps
Hold, func FF             +4.4 ps              +5.1 ps
Hold, shift FF            +4.1 ps              +6.2 ps
Insertion, SS / TT / FF   245 / 177 / 141 ps   228 / 165 / 132 ps
Skew, SS / TT / FF        18 / 13 / 12 ps      15 / 13 / 13 ps
Hold-fix cells            1,566, 2.66%         1,851, 2.96%
Spare cells               none                 456, 53.5 um2
Cell area                 4,853.3 um2          4,918.1 um2
Utilization, placed       59.9%                60.6%
Utilization, routed       63.4%                64.2%
Global route overflow     1 track              4 tracks
Detailed route            no violation         no violation
========================  ===================  ===================

The spares moved the legalized placement enough for the tree builder to
find a shorter tree, 17 ps less insertion at SS. Hold repair then needed
285 more cells, which still leaves the hold-fix share at 3.0% against 8%.

The checks that spare cells could break were run on this layout with a
copy of the partition's sign-off configuration pointed at the build
(``signoff run ... --only equiv,rtl,structure,placement,routing,lvs,drc,
slack,electrical,constrained,parasitics``, out folder
``build/h_spare/so_part_spares``). All eleven passed:

::

    PASS  placement    4 of 4 items passed, 24 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  lvs          7 of 7 items passed, 100 s
    PASS  electrical   13 of 13 items passed, 232 s
    PASS  slack        39 of 39 items passed, 235 s
    PASS  equiv        5 of 5 items passed, 281 s
    PASS  rtl          6 of 6 items passed, 479 s
    PASS  constrained  19 of 19 items passed, 497 s
    PASS  drc          3 of 3 items passed, 624 s
    figures: cell_area_um2=4918.1 wire_length_um=1.2738e+05 setup_slack_ns=0.004617
             hold_slack_ns=0.004999 timed_endpoints=28610

Sign-off's setup and hold slack were +4.6 ps and +5.0 ps, against +4.3 ps
and +4.1 ps in SP2. The timed endpoints are the same 28,610, since the tied
spare flip-flops are not timed.

4 Not checked
=============

No whole sign-off run was made on this layout, so the bench on the final
netlist (gatesim), power, IR drop, crossings, clocks, sdc and the record of
figures are unchecked here. Against the sign-off record the cell area is
1.3% and the wire length 1.2% higher, within its 2%. The project's scan
shift, four-state and flat timing checks were not run on this layout. No
ECO was made on the spares, so the way an ECO reaches them is untried.
