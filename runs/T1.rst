.. ============================================================================
.. T1.rst
.. First placement of the top
.. ============================================================================

=====================================
T1, top, first placement
=====================================

1 Result
========

The top was synthesized with the partition of P1 as a hard macro from its
placed views, 52,578 cells against the 18,000 planned. The floorplan put the
four partitions (112.8 x 70.7 um) 6 um below the north edge of a 517.2 x
258.1 um die, with 10 um channels, and each partition's three estimate macros
8 um below it.

Placed timing in mode ``func`` missed by 634.5 ps (TNS -8,617.5 ps). Every
failing path ran from a top scan input into a partition's rx_clk register:

::

    Startpoint: scan_in[15] (input port clocked by core_clk)
    Endpoint: u_part1 (rising edge-triggered flip-flop clocked by rx_clk1)
    -634.47   slack (VIOLATED)

2 Cause and fix
===============

Some of each partition's chains start in its ingress tree, and the
partition's timing view carries that path from scan_in to an rx_clk register.
At the top it was an unbounded crossing from core_clk to rx_clk. The top's
functional constraints now bound core_clk to each rx_clk at one core period,
with hold false, as for every other crossing.

The run also gave the top's side of each partition boundary path, from which
the partition budgets were derived (doc/partition_budgets.rst).

3 Not checked
=============

The area figure was not kept. Hold was not repaired, and the top was not
routed.
