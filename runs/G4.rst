.. ============================================================================
.. G4.rst
.. 1.25 GHz top with the reset bound at the partitions
.. ============================================================================

=====================================
G4: grade top, reset bound
=====================================

1 Run
=====

G4 is G3 with the partitions' reset pins bounded at 600 ps, rerun from the
floorplan (the constraints are read there).

2 Result
========

The reset paths closed, but the flow's report missed by 0.1 ps at SS:

.. code-block:: text

   Startpoint: scan_in[4] (input port clocked by core_clk)
   Endpoint: u_part0 (rising edge-triggered flip-flop clocked by core_clk)
    400.00  832.48 ^ input external delay
     80.09  966.80 ^ rebuffer5313/Y (HB1xp67_ASAP7_75t_R)
     81.36 1048.16 ^ hold_fix_route_124/Y (BUFx2_ASAP7_75t_R)
            1049.44   data arrival time
            1049.36   data required time
             -0.08    slack (VIOLATED)

The path carries scan data only in shift, and its hold there needs the two
delay cells. The repair on the global routes left it 5 ps of setup, its
margin, and hold repair on the extracted wires (allowed to take setup) added
a cell.

3 Fix
=====

The grade's repair on the global routes keeps a 15 ps setup margin
(TOP_ROUTE_SETUP_MARGIN). The block keeps 5 ps. With it the top met +24.3 ps
at SS (G5).
