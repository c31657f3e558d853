.. ============================================================================
.. UT1.rst
.. Partition utilization: three attempts at synthesis
.. ============================================================================

==================================================
UT1, partition utilization: three attempts
==================================================

1 Miss
======

The partition's outline is fixed at the RTL freeze, sized for 58% of its
core with the scan netlist's cell area. The 48-entry ingress FIFO of
release 1.5 adds 428.6 um2 of cells, and the project's own check failed in
RL11, RL12 and RL14:

::

    FAIL utilization dmp_part scan_swap: cells 64.5% of 7703.8 um2 of core (at most 59%, the outline's 58% and 1 point)

The derivative's partition read 65.7% of its own frozen core. Placed, the
block's partition read 67.3% against 58% within 5 points. The FIFO is 3,120
storage flip-flops and a 48-to-1 read multiplexer, and the lag of interface
specification 5.1 needs every entry (block specification 5.2), so the area
had to come from the way the partition is built, not from its function.

2 Attempts
==========

Each attempt synthesized the partition of 4787cbd with the project's
synthesis script, in a scratch folder outside the build, with only the
settings below changed. Utilization is the synthesized cell area grown by
0.0729 um2 for each flip-flop that the scan swap replaces (8,042 in the
block, 7,259 in the derivative), over the frozen core (7,703.8 and 6,510.1
um2). The worst slack is synthesis's own estimate on ideal clocks, before
any repair; the released settings read -75.5 ps on the block and -70.5 ps
on the derivative.

=========================================  =====================  =====================  =============
Settings                                   Block                  Derivative             Worst slack
                                                                                         (block)
=========================================  =====================  =====================  =============
Release 1.5 (effort medium, xp and x1p     4,385.1 um2, 64.5%     3,744.8 um2, 65.7%     -75.5 ps
cells barred)
1: effort high, goal area                  4,328.6 um2, 63.8%     3,707.1 um2, 65.1%     -75.4 ps
2: effort high, xp and x1p cells freed     4,018.4 um2, 59.8%     3,437.9 um2, 60.9%     -88.6 ps
(xp33 and delay cells still barred)
3: as 2, with clock gates on register      3,938.6 um2, 58.7%     3,386.4 um2, 60.1%     -196.1 ps
enables
=========================================  =====================  =====================  =============

1. The goal of area alone recovered 1.3% of the cells: the logic is small
   beside the 8,052 registers, and the stock cells had little to give.
2. The stock platform bars every xp and x1p cell, which are the smallest
   drives of the library (NAND2xp5 0.058 um2 against NAND2x1 0.087 um2,
   AOI22xp5 0.087 against AOI22x1 0.146). Freed, they took 8% off the
   partition. The weakest (xp33) stay barred: with them too the block
   reached 59.4% at an estimate of -229.9 ps.
3. Synthesis turned the 1,114 enable multiplexers of the estimator, the
   estimate port, the partial-sum port, the ring node and the registers
   into 86 clock gates (ICGx2). Their test enable, tied low by synthesis,
   joins scan_en at the scan swap, so shift clocks every register. The
   worse estimate lies on estimator paths that placement repairs (below).

Side probes on top of attempt 3 did not reach the derivative's band either:
effort max gave 60.0%, and the xp33 cells freed gave 59.9%.

3 Result
========

Attempt 3 became the partitions' synthesis settings (525b1b1, a9c017f); the
top keeps its own. The four designs were laid out anew from them in the
release clones of a9c017f (RL15 to RL18). The project's checks read:

=====================  ==============  ==============  ==============
Partition              Scan netlist    Placed          Target
=====================  ==============  ==============  ==============
Block, 1.5             64.5%           67.3%           58% within 1
Block, attempt 3       58.7%           61.8%           and 5 points
Derivative, 1.5        65.7%           not recorded
Derivative, attempt 3  60.1%           63.6%
=====================  ==============  ==============  ==============

::

    PASS utilization dmp_part scan_swap: cells 58.7% of 7703.8 um2 of core (at most 59%, the outline's 58% and 1 point)
    check_floorplan: pass utilization: 61.8% of 7704 um2, target 58% within 5 points
    FAIL utilization dmp_part scan_swap: cells 60.1% of 6510.1 um2 of core (at most 59%, the outline's 58% and 1 point)
    check_floorplan: FAIL utilization: 63.6% of 6510 um2, target 58% within 5 points

The block's partition, which the grade and the revision share, meets the
target. The partition placed with +52.3 ps of setup at SS and routed with
+2.3 ps in the flow's own report. Both equivalence steps of CI (RTL to
synthesis, synthesis to the stitched and placed netlist) pass on the new
netlist.

The derivative's partition misses by 1.1 points before placement and 0.6
after it. Its outline was frozen in release 1.3 for a netlist of 3,776.7
um2, and with one matched-filter lane it has less logic than the block for
the same settings to shrink, while the FIFO is as large. It stays listed
(``utilization``), and the derivative is not signed off.

Not tried: latches for the FIFO's storage, which would leave 3,120 bits off
the full scan chains that the requirements ask for, a shallower FIFO, which
would break the lag budget, and a larger outline, which the RTL freeze
fixes.
