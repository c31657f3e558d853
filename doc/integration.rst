.. ============================================================================
.. integration.rst
.. Integration notes for placing dmp_top in the chip
.. ============================================================================

================================
Offshore-DMP integration notes
================================

1 Design
========

Offshore-DMP is delivered as one hard block, ``dmp_top``, built in ASAP7 for a
1.125 GHz core clock. It holds four copies of the hardened partition
``dmp_part`` (``u_part0`` to ``u_part3``, west to east), twelve estimate
SRAMs, three weight SRAMs and the top's own logic. The chip sees only the
ports of ``dmp_top``. The partition is described here where its pins, grid or
clock tree set a figure at the top.

Figures name the run that made them. R5 is the routed partition, T10 the
routed top, and SF1 the clean ``make signoff`` run that passed both levels
(all recorded in ``runs/``). The top's layout of SF1 is that of T10.

2 Outline and pins
==================

2.1 Outlines
------------

The outlines were fixed at RTL freeze and are given in the following table.
Both origins are at the south-west corner of the die, and the core is inset
by 1.08 um on every side.

==========  ==================  ==================  ============  ==========
Level       Die (um)            Core (um)           Die (um2)     Rows
==========  ==================  ==================  ============  ==========
dmp_top     520.452 x 259.74    518.292 x 257.58    135,182       954
dmp_part    113.616 x 71.28     111.456 x 69.12     8,098.5       256
==========  ==================  ==================  ============  ==========

The pin sides follow the chip's plan: the sample ingress on the north edge
above each partition, the fronthaul egress on the east edge and the
descriptor and ring ports on the west edge.

2.2 Hard objects inside the top
-------------------------------

The partitions and SRAMs are fixed at the positions in the following table
(lower-left corners, T10). Each carries a 2 um placement halo.

==================================  ================  ==========  ======================
Instance                            Cell              Size (um)   Lower left (um)
==================================  ================  ==========  ======================
u_part0 to u_part3                  dmp_part          113.6 x     x = 18.0, 141.6, 265.2,
                                                      71.3        388.8; y = 182.5
u_est_mem{p}_0 to u_est_mem{p}_2    fakeram_256x128   16.7 x 84   y = 90.48, in a row
                                                                  under partition p,
                                                                  orientations MY, R0, R0
u_wgt_mem0 to u_wgt_mem2            fakeram_256x64    16.7 x 42   x = 180.1, 206.8, 233.5;
                                                                  y = 10.03,
                                                                  orientations MY, R0, R0
==================================  ================  ==========  ======================

2.3 Pins of the top
-------------------

Every signal pin of ``dmp_top`` is a 0.024 x 0.084 um shape at the die edge,
on M5 on the north and south edges and on M4 on the east and west edges. The
pins by side are given in the following table (T10). Positions are along the
edge, from the south-west corner.

=====  =====  =============================================  ========================
Side   Layer  Ports                                          Position (um)
=====  =====  =============================================  ========================
North  M5     rx_clkN, rx_rst_nN, rxN_data, rxN_valid,       over partition N:
              rxN_first (N = 0 to 3)                         40.0 to 119.0,
                                                             163.7 to 242.6,
                                                             287.3 to 366.3,
                                                             410.9 to 489.8
East   M4     fh_clk, fh_rst_n, fh_tdata, fh_tkeep,          62.0 to 87.0
              fh_tlast, fh_tuser, fh_tvalid, fh_tready
West   M4     core_clk                                       4.0
West   M4     core_rst_n                                     6.0
West   M4     desc_data, desc_valid, desc_ready              2.0 to 251.1
West   M4     ring_in_data, ring_in_valid                    89.1 to 96.2
West   M4     ring_out_data, ring_out_valid                  254.3 to 256.8
West   M4     ring_clk, ring_rst_n                           239.9, 195.7
South  M5     scan_in, scan_out, scan_en, test_mode          2.0 to 500.4
=====  =====  =============================================  ========================

The top has no supply pins. VDD and VSS are taken from bumps on its M9
straps (section 3).

2.4 Pins of the partition
-------------------------

The partition's pins face the top's channels and macros, as given in the
following table (R5). Its LEF abstract is written by the flow from the routed
database.

=====  =====  ============================================  =================
Side   Layer  Ports                                         Position (um)
=====  =====  ============================================  =================
North  M5     rx_clk, rx_rst_n, rx_data, rx_valid,          22.1 to 101.0
              rx_first
South  M5     core_clk                                      56.796 (middle)
South  M5     est_addr, est_ce, est_we, est_wdata,          13.8 to 99.8
              est_rdata
South  M5     sched_*, smp_*, ps_*, part_id, core_rst_n,    2.0 to 111.6
              test_mode, scan_en, scan_in, scan_out
West   M4     ring_clk, ring_rst_n, ring_in_data,           56.7 to 64.8
              ring_in_valid
East   M4     ring_out_data, ring_out_valid                 61.9 to 64.5
Core   M6     VDD, VSS                                      13 straps each
=====  =====  ============================================  =================

2.5 Routing layers and blockages
--------------------------------

The use of each layer is given in the following table. ASAP7 has signal
layers M1 to M9 and the Pad layer.

=========  ===============================  =================================
Layer      dmp_top                          dmp_part
=========  ===============================  =================================
M1, M2     cell rails, signals on M2        cell rails, signals on M2
M3, M4     signals                          signals
M5, M6     signals, supply straps           signals, supply straps (the M6
                                            straps are the supply pins)
M7         signals, supply straps           not used
M8, M9     supply mesh only                 not used
Pad        not used                         not used
=========  ===============================  =================================

The partition's LEF obstructs M1 to M6 over its whole outline, so the top
routes over a partition only on M7. The SRAM abstracts obstruct M1 to M4, so
the top routes over them on M5 to M7. The top's routing limit is M7 in its
sign-off limits, and no signal wire of T10 is on M8 or M9.

The chip reaches the block only through its edge pins and through bumps on
the M9 straps. The gaps between the M8 and M9 straps hold no wiring of the
block, but a chip wire over the die is not covered by the block's sign-off.

3 Power
=======

3.1 Grid
--------

The top's grid is given in the following table (T10). VDD
and VSS alternate on M8 and M9, so each rail has a strap every 20 um in both
directions, and the two rails are 10 um apart.

=====  ==========  ===========  =========  =================================
Layer  Direction   Width (um)   Pitch      Use
=====  ==========  ===========  =========  =================================
M1     rows        0.018        row        cell rails
M2     rows        0.018        row        cell rails
M5     north       0.12         5.4 um     as in the partition
M6     east        0.288        5.4 um     as in the partition
M7     north       0.544        10.8 um    whole core, and over the
                                           partitions to their M6 pins
M8     east        1.6          20 um      mesh, VDD at y = 16.08 + 20k um,
                                           VSS at y = 6.08 + 20k um
M9     north       1.6          20 um      mesh, VDD at x = 16.08 + 20k um,
                                           VSS at x = 6.08 + 20k um
=====  ==========  ===========  =========  =================================

The partition has rails on M1 and M2 and straps on M5 and M6 at 5.4 um. Its
13 VDD and 13 VSS M6 straps, 0.288 um wide and 111.46 um long, are its
supply pins. The SRAMs' supply runs on M4 and meets the M5 straps.

3.2 Bump sites
--------------

The IR analysis of the top feeds each rail at bump sites where its M9 and M8
straps cross, on a 40 um grid for each rail, with the VSS grid 10 um
north-east of the VDD grid. The sites are generated from the routed DEF by
``scripts/bump_sites.py`` and listed in the top's sign-off configuration. The
two grids are given in the following table.

=====  =====  =========================  =========================
Rail   Sites  x (um)                     y (um)
=====  =====  =========================  =========================
VDD    91     16.08 + 40i, i = 0 to 12   16.08 + 40j, j = 0 to 6
VSS    78     26.08 + 40i, i = 0 to 12   26.08 + 40j, j = 0 to 5
=====  =====  =========================  =========================

Each site is fed as an ideal supply over a 1.6 x 1.6 um square of M9. The
chip's bumps must stand at these sites, or at a denser set, for the figures
of section 3.3 to hold. Run SF1 was made before the VDD row at y = 256.08 um
was added, with 78 VDD sites.

3.3 Static IR drop
------------------

The specification allows 3% of the 0.7 V supply on each rail, shared as 1% in
the partition and 2% at the top, because the drops of the two levels add for
a cell in a partition. The measured drops are given in the following table.
They are static, at the workload's power at TT (8.24 mW a partition,
109.1 mW in all, run SF1).

==========  =====  =====================  ===========================  =======
Level       Rail   Share                  Drop                         Run
==========  =====  =====================  ===========================  =======
dmp_part    VDD    1%                     2.12 mV, 0.30%               SF1
dmp_part    VSS    1%                     2.39 mV, 0.34%               SF1
dmp_top     VDD    2%                     8.94 mV, 1.28%               SF1
dmp_top     VSS    2%                     8.19 mV, 1.17%               SF1
dmp_top     VDD    2%, 91 sites           7.98 mV, 1.14%               ir alone
dmp_top     VSS    2%, 78 sites           8.19 mV, 1.17%               ir alone
==========  =====  =====================  ===========================  =======

The last two rows come from the sign-off command's ir check alone
(``signoff run ... --only ir``) on the layout of T10 with the frozen die's
sites and the partitions' power of their own run. The extra VDD row takes
0.96 mV off the VDD drop, and VSS, whose sites did not change, gives SF1's
figure again. The worst points at the top lie along the north edge of the
partitions (VDD in ``u_part0`` near x = 75, y = 217 um, VSS in ``u_part2``
near x = 322, y = 216 um). The worst partition and top drops add to 1.44%
on VDD and 1.51% on VSS, against 3%. The top's power includes the
SRAMs at their typical Liberty power plus the specification's 1.6 mW for each
fakeram_256x128 and 0.9 mW for each fakeram_256x64, 69.3 mW for the fifteen,
so the top's drop is an estimate (section 8).

4 Clocks
========

4.1 Clock pins
--------------

The clock pins of the top are given in the following table. In mode shift,
test_mode selects core_clk at every clock mux, so every tree runs from the
core_clk pin at 200 MHz and the other clock pins are unused.

==========  ===========  ============  ================================
Clock       Pin          Period, func  Tree
==========  ===========  ============  ================================
core_clk    west, M4     0.889 ns      designed trunk and H tree to the
                                       four partitions, taps for the
                                       top's registers and SRAMs
rx_clkN     north, M5    2.0345 ns     inside partition N only
fh_clk      east, M4     2.56 ns       east strip of the top
ring_clk    west, M4     10 ns         top ring node and the partitions'
                                       west edges
==========  ===========  ============  ================================

4.2 Insertion delay
-------------------

The arrival of core_clk at each group of sinks is given in the following
table (top clock report of T10, ``make top-clocks``). Times are the midpoint
of early and late arrival, in ps, so they leave out the derates. A
partition's registers are its pin arrival plus the latency of its timing
view.

==========================  ===============  ===============  ===============
Sinks                       SS               TT               FF
==========================  ===============  ===============  ===============
Partition core_clk pins     242.5 to 244.6   196.7 to 198.5   173.4 to 175.1
Partition registers         410.4 to 437.0   327.0 to 346.1   281.0 to 297.4
Top registers               395.0 to 426.1   299.3 to 324.7   245.6 to 269.4
SRAM clock pins             421.7 to 440.8   321.3 to 333.2   265.2 to 273.5
Flat insertion, late        470.3            359.5            309.3
==========================  ===============  ===============  ===============

The flat insertion delay is the latest late arrival, with the 5% derate on
cells and wires, at any clock pin of the block, against 595 ps. At TT and FF
it is reached at a partition's registers. At SS it is reached at a weight
SRAM (``u_wgt_mem2``), and the latest partition register follows at
453.5 ps.

The arrival at each partition's core_clk pin is given in the following table
(same run, midpoint in ps). The plan allowed 260 ps at SS.

=========  =====  =====  =====
Partition  SS     TT     FF
=========  =====  =====  =====
u_part0    244.0  197.9  174.5
u_part1    244.6  198.5  175.0
u_part2    244.4  198.5  175.1
u_part3    242.5  196.7  173.4
=========  =====  =====  =====

4.3 Skew
--------

The spread of core_clk arrival is given in the following table, in ps,
against 80 ps per level and 100 ps flat. The partition's figure is its own
clock report from its pin (R5), and the others are the top's report (T10).

=============================  =====  =====  =====  =====
Spread                         SS     TT     FF     Limit
=============================  =====  =====  =====  =====
Partition, 4,744 sinks         17.9   12.9   11.6   80
Top registers and SRAMs        45.8   33.9   27.9   80
Partition pins                 2.1    1.8    1.7
Flat                           45.8   46.8   51.9   100
=============================  =====  =====  =====  =====

4.4 Arrival at the port registers
---------------------------------

Port budgets count from the mean clock arrival at the registers of each
port's clock, so the chip times its side against that arrival, not against
the pin. The mean arrivals and the largest distance of a port register from
them are given in the following table (run SF1, clocks check, mode func, in
ps). The rx ports go straight to the partitions, whose rx_clk port
registers sit 205.1, 151.8 and 121.6 ps from the partition's rx_clk pin at
SS, TT and FF (SF1).

==========  ============  ============  ============
Clock       SS            TT            FF
==========  ============  ============  ============
core_clk    414.6 (15.1)  313.1 (15.2)  256.8 (16.0)
fh_clk      159.0 (1.8)   112.1 (1.8)   86.1 (1.9)
ring_clk    382.3 (6.4)   286.6 (4.2)   232.3 (3.9)
==========  ============  ============  ============

5 Port budgets
==============

5.1 Mode func
-------------

The budgets of the top's ports in mode func are given in the following
table. The budget is the chip's share of the period, counted from the mean
arrival of section 4.4. Every minimum delay is 0.

====================================  =========  ==========  ==========
Ports                                 Clock      Input       Output
====================================  =========  ==========  ==========
rxN_data, rxN_valid, rxN_first        rx_clkN    0.81 ns
fh_tready                             fh_clk     1.28 ns
fh_tdata, fh_tkeep, fh_tlast,         fh_clk                 1.28 ns
fh_tuser, fh_tvalid
desc_data, desc_valid                 core_clk   0.40 ns
desc_ready                            core_clk               0.40 ns
ring_in_data, ring_in_valid           ring_clk   4.5 ns
ring_out_data, ring_out_valid         ring_clk               4.5 ns
scan_in, scan_out                     core_clk   0.40 ns     0.40 ns
====================================  =========  ==========  ==========

test_mode and scan_en are held at 0 in func. The scan outputs are then held
low, and their budget only keeps every path timed. The resets are
asynchronous inputs. Each is bounded by a maximum delay of 889 ps to its
synchronizers and has no hold check.

The partition's own budgets are derived in the partition budget note and
concern the top only.

5.2 Mode shift
--------------

In mode shift every data input and output has a budget of 2.0 ns of the
5 ns period on core_clk, and so do the resets. Setup uncertainty is 150 ps.

5.3 Drivers, loads and margins
------------------------------

Every port is timed with a BUFx4_ASAP7_75t_R driving each input and 10 fF on
each output. Setup uncertainty is 3% of each period (26.7 ps on core_clk),
hold uncertainty 10 ps. Cells and wires carry 5% early and late derates, and
the SRAMs 10%.

6 Resets
========

The reset inputs are given in the following table. Each is active low,
asserts asynchronously and is released through a two-stage synchronizer in
every domain that uses it. The effect of each reset alone is given in the
interface specification, section 4.2.

============  =========  ========  ===================================
Reset         Domain     Minimum   Pin
============  =========  ========  ===================================
core_rst_n    core_clk   20 ns     west, 6.0 um
rx_rst_nN     rx_clkN    20 ns     north, beside rx_clkN
fh_rst_n      fh_clk     20 ns     east, 87.0 um
ring_rst_n    ring_clk   20 ns     west, 195.7 um
============  =========  ========  ===================================

The 20 ns minimum is two ring_clk periods. A reset of one domain also clears
the far side of each FIFO and handshake through a copy sampled in the other
domain, so the clocks must run while a reset is low. At power-up the resets
are asserted together. The testbench releases them together, or releases
core_rst_n last, so that no other domain's release reaches a core counter
that has already left reset, and the chip must do the same. A transfer may
be offered in the first cycle after release. desc and fh accept it once the
synchronized reset behind the port has released, at most three cycles of the
port's clock later, and the sample and ring inputs drop what arrives before
then. In test mode the synchronized resets are held inactive.

7 Test
======

7.1 Scan ports and modes
------------------------

The scan ports are given in the following table.

=============  ====  =====  ===================================================
Port           Dir   Width  Use
=============  ====  =====  ===================================================
test_mode      in    1      1 in shift and capture, static
scan_en        in    1      1 in shift
scan_in        in    40     chain inputs, [8n+7:8n] partition n, [39:32] top
scan_out       out   40     chain outputs, low while scan_en is 0
=============  ====  =====  ===================================================

The values of the test inputs in each signed-off mode are given in the
following table. Capture is not a signed-off mode.

======  =========  =======  ==========================================
Mode    test_mode  scan_en  Clocks
======  =========  =======  ==========================================
func    0          0        every tree from its own pin
shift   1          1        every tree from core_clk, 200 MHz
======  =========  =======  ==========================================

7.2 Chains
----------

The chains hold 6,991 of the partition's 7,001 registers and 7,466 of the
top's 7,476, and the reset synchronizers are left off them. The chains are
given in the following table (chain records of R5 and T10). SDFH scan flops
have only an inverted output, so a chain of odd length inverts.

=============  ======  ===================  ====================================
Level          Chains  Flip-flops a chain   Lockup latches
=============  ======  ===================  ====================================
dmp_part       8       873 to 874           chain 0 (ring to core tree),
                                            chain 5 (core to rx tree)
dmp_top        8       933 to 934           chain 32 (fh to core tree),
                                            chain 39 (core to ring tree)
Whole block    40      873 to 934
=============  ======  ===================  ====================================

A load takes 934 shift cycles, 4.67 us at 200 MHz. The project's scan shift
simulation passed through all 40 chains of the final netlists (SF1).

8 SRAM models
=============

The SRAMs are the ASAP7 platform's fakeram_256x128 and fakeram_256x64. Their
views are an abstract LEF, a behavioural model and one Liberty file at
typical conditions, which serves every corner with a 10% derate. Every figure
that rests on them is therefore an estimate: the timing of paths into and
out of the SRAMs (the estimate read above all), their clock arrivals, the
top's power and the top's IR drop. They have no layout, so the top's GDS
holds none, and DRC and LVS took them as their LEF pins (SF1). Real memory
views must replace these before the figures that rest on them are final.

9 Spare cells and ECOs
======================

Spare cells stand in small clusters spread over the core of both levels,
for metal-only ECOs. An ECO reaches a spare on the routed database without moving
a cell. It connects the spare's inputs to the changed logic in place of
their tie net, and the router redoes only the nets that it touches, so only
the metal and via layers change. The RTL and the flow scripts stay as they
are, and the ECO is signed off with its own configuration under the same
limits.

The spare cells are given in the following table. Its figures are not yet
measured and are filled in from the build that adds the spares.

==========  ==========  =================  ===================
Level       Cells       Area (um2)         Share of cell area
==========  ==========  =================  ===================
dmp_part    to follow   to follow          to follow
dmp_top     to follow   to follow          to follow
==========  ==========  =================  ===================

10 Hand-off views
=================

The hand-off views are built by ``make views`` into ``build/views`` for both
levels. The set is given in the following table.

========================  ===================================================
View                      Content
========================  ===================================================
GDS                       the routed layout with the kit's cells
LEF                       abstract with pins, supply straps and obstructions
Liberty                   timing model at SS, TT and FF
Netlist                   final Verilog netlist
SPEF                      extracted parasitics, one file a corner
SDC                       one file a mode, standalone
Hold-fix report           hold-fix cells by the class of endpoint they serve
Boundary hold report      flat hold slack of the partition-to-top paths at
                          every corner
========================  ===================================================

11 Open items
=============

The open items are given in the following table.

===============================  ===============================  ===============================
Item                             Figure                           Reason or state
===============================  ===============================  ===============================
Testbench time                   117 to 120 s for the twelve      The whole-slot workload alone
                                 runs against 40 s (SF1)          takes 36 s. The miss stands in
                                                                  signoff/pending.
Loss in a symbol's last group    packets flagged, but LOSS_COUNT  The sequencer ends the symbol
                                 and STATUS.loss not set          on the last group's command,
                                                                  against the interface
                                                                  specification, section 6.3.
                                                                  No testbench run covers it.
Hold-fix cells at the top        8.85% of cell area against       The share rose from 7.13% (T9)
                                 10%, planned 6% (T10)            with no change to the hold
                                                                  repair, for a cause not traced.
SRAM views                       typical Liberty only, no         Timing, power and IR drop at
                                 layout                           the top are estimates
                                                                  (section 8).
Sampled checks                   DRC on 36 of 96 windows          The sign-off command's notes
                                 (partition) and 276 of 1,378     give these (SF1).
                                 (top), and 28 and 329 compare
                                 points on random cycles
Bump sites                       91 VDD sites since SF1           No whole sign-off run has been
                                                                  made with them yet.
Spare cells, hand-off views      sections 9 and 10                Being built.
===============================  ===============================  ===============================
