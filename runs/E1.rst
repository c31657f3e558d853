.. ============================================================================
.. E1.rst
.. Release 1.1 patch on the RL1 base
.. ============================================================================

==========================
E1: functional ECO on RL1
==========================

1 Run
=====

E1 is the metal-only functional change of release 1.1, made with
``make top-eco THREADS=4 ROUTE_THREADS=8`` on the routed databases of RL1,
which the build cache held. The base was not rebuilt: its stamps were
unchanged, because both levels take the 1.0 sources from ``rtl/base``. The
stage ran in 16 s. The patched top was then judged with
``signoff run signoff/dmp_top.toml --only logic`` and with
``make checks PART_STAGE=final TOP_STAGE=eco``. The flow scripts were those
of commit a602e72, and the DEF that E1 wrote (MD5 17b50bdf...) is the one that
RL2 rebuilt from a clean checkout.

2 Patch
=======

Gate names differ between two syntheses, so the patch is written on nets of
the 1.0 netlist. The nets were found by their function: the 1.0 netlist was
simulated on 4,096 random patterns, biased so that the packetizer's start
terms and the register address were often true, and each net was compared
with the RTL's expression for the term. The equivalence check then proved
the patched netlist against the synthesized 1.1 RTL. The named nets are given
in the following table.

==========  ====================================================
Net         Function in the 1.0 netlist
==========  ====================================================
net3390     a_start, with the core reset released and no egress
            reset (u_pktz), three loads
_07439_     QN of u_pktz.a_flag
_12629_     D of u_pktz.stock[38]
_16864_     u_top_regs read select of ID (reg_addr = 0)
_16865_     complement of _16864_
_16871_     D of u_ring_node.resp_rdata[0]
_16874_     D of u_ring_node.resp_rdata[1]
==========  ====================================================

The header enters the stock on a_start, so stock[38] takes
``D | (a_start & a_flag)`` under the same reset and egress-reset terms as the
rest of the stock. net3390 carries both terms, so a bit set by one header is
cleared with the stock on an egress reset and never reaches a later packet
or a closing beat. The ID's bits 1 and 0 change from 01 to 10, so
resp_rdata[1] takes ``D | select`` and resp_rdata[0] takes ``D & ~select``.
The spares used are given in the following table.

==================  ===========  =======  =========================================
Spare               Master       Cluster  Connection
==================  ===========  =======  =========================================
spare_c17_inv_0     INVx2        c17      A = _07439_, Y = eco_a_flag
spare_c17_mux_0     AO22x1       c17      A1 = net3390, A2 = eco_a_flag,
                                          B1 = B2 = _12629_, Y = eco_stock_38
spare_c15_mux_0     AO22x1       c15      A1 = A2 = _16864_, B1 = B2 = _16874_,
                                          Y = eco_rdata_1
spare_c15_mux_1     AO22x1       c15      A1 = B1 = _16871_, A2 = B2 = _16865_,
                                          Y = eco_rdata_0
==================  ===========  =======  =========================================

Cluster c17 lies 16 um from u_pktz.stock[38]. No cluster lies nearer than
86 um to the ring node's response registers, because the SRAMs and
partitions fill the middle of the die, so c15 serves them.

3 Routes and masks
==================

The first try rerouted every touched net from scratch. It moved net3830, a
57-pin net with M5 wire, onto M2 to M4, which changed M5 and V4. The second
try took net3390 (three loads, M2 to M4) for the same term, and kept the wire
of every net that only gained a pin, so only the nets that lost a pin were
routed anew. Every other signal net was held with ``set_dont_touch``. The
router reported 0 violations, and the wiring and antenna checks found 0
faults. ``scripts/eco_compare.py`` against the base DEF gave:

.. code-block:: text

   cells_added 0
   cells_removed 0
   cells_resized 0
   cells_moved 0
   pins unchanged
   die_rows_tracks unchanged
   special_nets unchanged
   nets_reconnected 14
   nets_rerouted 14
   layers_changed M1 M2 M3 M4 via:VIA12 via:VIA23 via:VIA34
   eco_compare: PASS

The changed masks are M1 to M4 and V1 to V3, because the 14 changed nets run
there. M1 changes where the new pin accesses land on the spares' and
registers' pins. M5 to M9 and V4 to V9 hold.

4 Timing
========

Worst slacks of the flow's extracted report at every mode and corner, on
the base and on the patched top, are given in the following table (ps).

=====  ======  ============  ============  ===========  ===========
Mode   Corner  Setup before  Setup after   Hold before  Hold after
=====  ======  ============  ============  ===========  ===========
func   SS      +27.4         +27.4         +12.4        +12.5
func   TT      +185.4        +185.3        +7.4         +7.4
func   FF      +241.1        +241.1        +3.5         +3.4
shift  SS      +1771.4       +1771.3       +12.4        +12.5
shift  TT      +2070.4       +2070.3       +7.4         +7.4
shift  FF      +2183.2       +2183.2       +3.5         +3.4
=====  ======  ============  ============  ===========  ===========

The FF hold minimum moved from +3.48 to +3.43 ps on a path that the patch
does not reach; the new wires change the coupling of nearby nets. The slacks
of the patched endpoints, before and after, are given in the following table
(func mode, ps).

================  ================  ================  ===============
Endpoint          Setup SS          Setup FF          Hold FF
================  ================  ================  ===============
u_pktz.stock[38]  +227.9 to +152.7  +543.1 to +507.4  +41.3 to +45.2
resp_rdata[0]     +357.4 to +50.8   +614.5 to +490.0  +30.6 to +122.5
resp_rdata[1]     +368.2 to +60.2   +619.3 to +478.7  +18.2 to +109.6
================  ================  ================  ===============

The response registers lose about 300 ps at SS to the 86 um run to c15 and
back, on M2 to M4. No hold cell was added.

5 Checks
========

The sign-off checks of the logic group passed on the patched top: size,
structure, equiv (6 of 6, against the synthesized 1.1 RTL), crossings, rtl
(7 of 7) and frozen (16 of 16). The frozen figures were cells_added 0,
cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 14, with
ports, pins, pin order, outline, base layers, clock tree and the layers V4
to M9 unchanged. The RTL check rested 347 of 25,352 compare points on
20,000 random cycles, against 345 in RL1.

``make checks`` passed every check on the patched top:

.. code-block:: text

   PASS scan_shift dmp_top eco: 40 chains of 873 to 934 flip-flops, 200 or more bits each, length and inversion as recorded
   PASS hold_cells dmp_top eco: 4137 cells, 283.4 um2, 4.83% of 5865.1 um2 of standard cells, spares aside (limit 10%)
   PASS slvt_share dmp_top eco: 4416 of 38034 cells, 11.6% (limit 32%)
   PASS spares dmp_top eco: 30 clusters, 566 cells, 66.5 um2, 1.13% of the standard cells, 570 of 570 recorded present with their masters
   PASS spares_used dmp_top eco: spares used by the ECO, 4 cells, 0.45 um2, counted as logic, 4 listed in build/dmp_top/eco_spares.txt
   PASS xprop eco-netlist: 0 unknown of 198527 control output samples after reset, ring frame returned
   PASS latency: worst 33 core cycles (limit 40), typical 29, best 29, over 9828 REs
   PASS flat_timing func eco: worst setup 22.5 ps (SS), worst hold 3.4 ps (FF)
   PASS flat_timing shift eco: worst setup 1965.2 ps (SS), worst hold 3.4 ps (FF)

The hold-fix cells are the 4,137 of 1.0, so the share stays 4.83%. The
whole sign-off of the patched top, with the bench on the patched netlist,
DRC, LVS and power, is in RL2.

6 Not checked
=============

The net-finding simulation is not part of the repository; it only chose
the nets, and the equivalence check is the proof. The partition's spares
were not used.
