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

Figures name the run that made them. R6 is the routed partition with its
spare cells, T12 the routed top built on it, and the hand-off views of 1.0
are those of R6 and T12 (all recorded in ``runs/``). Release 1.1 changed
the top in metal only (section 12). The static IR drops and
the power of section 3.3 come from RL1, the release run, which rebuilt R6
and T12 from a clean checkout with the same sign-off figures. Release 1.5
lays every level out anew from the repaired RTL, on the same outlines and
pins, macro places, grid and bump sites. Sections 2 to 15 keep the figures
of the runs that they name, and section 16 gives what release 1.5 changes
for the chip and the figures of its release runs.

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
(lower-left corners, T12). Each carries a 2 um placement halo.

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
pins by side are given in the following table (T12). Positions are along the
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
following table (R6). Its LEF abstract is written by the flow from the routed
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
sign-off limits, and no signal wire of T12 is on M8 or M9.

The chip reaches the block only through its edge pins and through bumps on
the M9 straps. The gaps between the M8 and M9 straps hold no wiring of the
block, but a chip wire over the die is not covered by the block's sign-off.

3 Power
=======

3.1 Grid
--------

The top's grid is given in the following table (T12). VDD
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
of section 3.3 to hold. RL1 fed the top at these 91 VDD and 78 VSS sites.

3.3 Static IR drop
------------------

The specification allows 3% of the 0.7 V supply on each rail, shared as 1% in
the partition and 2% at the top, because the drops of the two levels add for
a cell in a partition. The measured drops are given in the following table.
They are static, at the workload's power at TT (8.259 mW a partition,
109.27 mW in all), and were measured by RL1 on the layouts of R6 and T12.

==========  =====  =====================  ===========================  ================
Level       Rail   Share                  Drop                         Run
==========  =====  =====================  ===========================  ================
dmp_part    VDD    1%                     2.21 mV, 0.315%              RL1 on R6
dmp_part    VSS    1%                     1.65 mV, 0.236%              RL1 on R6
dmp_top     VDD    2%, 91 sites           8.00 mV, 1.143%              RL1 on T12
dmp_top     VSS    2%, 78 sites           8.21 mV, 1.172%              RL1 on T12
==========  =====  =====================  ===========================  ================

The top's run counted each partition at the 8.259 mW of the partition's
own run. The worst points at the top lie along the north edge of the
partitions (VDD in ``u_part0`` near x = 75, y = 217 um, VSS in ``u_part2``
near x = 322, y = 216 um). The worst partition and top drops add to 1.46%
on VDD and 1.41% on VSS, against 3%. The top's power includes the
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
table (top clock report of T12, ``make top-clocks``). Times are the midpoint
of early and late arrival, in ps, so they leave out the derates. A
partition's registers are its pin arrival plus the latency of its timing
view.

==========================  ===============  ===============  ===============
Sinks                       SS               TT               FF
==========================  ===============  ===============  ===============
Partition core_clk pins     247.1 to 250.4   201.3 to 204.2   177.8 to 180.6
Partition registers         403.1 to 431.9   320.3 to 343.6   275.1 to 295.9
Top registers               392.8 to 425.8   301.4 to 320.2   245.9 to 263.6
SRAM clock pins             408.1 to 416.7   313.3 to 321.5   257.6 to 268.7
Flat insertion, late        457.7            357.5            308.2
==========================  ===============  ===============  ===============

The flat insertion delay is the latest late arrival, with the 5% derate on
cells and wires, at any clock pin of the block, against 595 ps. For a
partition it is the late arrival at its core_clk pin plus the latest
latency inside its timing view. At TT and FF it is reached at the registers
of ``u_part1``. At SS it is reached at a register of the top's sequencer
(``u_sched.cx_ue_id[2]``), and the latest partition register follows at
448.8 ps (``u_part1``) and the latest SRAM clock pin at 445.2 ps
(``u_est_mem1_2``). These positions come from a session on the final
database and parasitics of T12.

The arrival at each partition's core_clk pin is given in the following table
(T12, midpoint in ps). The plan allowed 260 ps at SS.

=========  =====  =====  =====
Partition  SS     TT     FF
=========  =====  =====  =====
u_part0    249.6  203.5  179.9
u_part1    250.4  204.2  180.6
u_part2    247.6  201.7  178.2
u_part3    247.1  201.3  177.8
=========  =====  =====  =====

4.3 Skew
--------

The spread of core_clk arrival is given in the following table, in ps,
against 80 ps per level and 100 ps flat. The partition's figure is its own
clock report from its pin (R6), and the others are the top's report (T12).

=============================  =====  =====  =====  =====
Spread                         SS     TT     FF     Limit
=============================  =====  =====  =====  =====
Partition, 4,744 sinks         14.7   12.9   13.1   80
Top registers and SRAMs        33.0   20.1   22.9   80
Partition pins                 3.3    2.9    2.7
Flat                           39.0   42.2   50.1   100
=============================  =====  =====  =====  =====

4.4 Arrival at the port registers
---------------------------------

Port budgets count from the mean clock arrival at the registers of each
port's clock, so the chip times its side against that arrival, not against
the pin. The mean arrivals and the largest distance of a port register from
them are given in the following table (T12, mode func, in ps). The mean is
taken over every register of the clock as the sign-off command takes it,
and the port registers are those that a port reaches through logic alone.
The figures come from a session on the final database and parasitics of
T12; the sign-off command's clocks check passed on the same layout in RL1.
The rx ports go straight to the partitions, whose rx_clk registers sat
207.5, 153.3 and 122.6 ps on average from the partition's rx_clk pin at SS,
TT and FF (RL1 on R6).

==========  ============  ============  ============
Clock       SS            TT            FF
==========  ============  ============  ============
core_clk    411.5 (16.6)  310.7 (9.4)   254.0 (9.4)
fh_clk      170.6 (1.2)   120.4 (1.0)   92.3 (1.0)
ring_clk    342.5 (1.8)   251.8 (2.1)   201.7 (2.1)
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

The chains hold 6,991 of the partition's 7,001 registers (R6) and 7,469 of
the top's 7,479 (T12). The reset synchronizers and the spare flip-flops of
section 9 are left off them. The chains are given in the following table
(chain records of R6 and T12). SDFH scan flops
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
simulation passed through all 40 chains of the final netlists of R6 and
T12, with the length and inversion of every chain as recorded.

8 SRAM models
=============

The SRAMs are the ASAP7 platform's fakeram_256x128 and fakeram_256x64. Their
views are an abstract LEF, a behavioural model and one Liberty file at
typical conditions, which serves every corner with a 10% derate. Every figure
that rests on them is therefore an estimate: the timing of paths into and
out of the SRAMs (the estimate read above all), their clock arrivals, the
top's power and the top's IR drop. They have no layout, so the top's GDS
holds none, and DRC and LVS took them as their LEF pins (RL1). Real memory
views must replace these before the figures that rest on them are final.

9 Spare cells and ECOs
======================

Both levels contain clusters of spare cells for metal-only ECOs. Every
cluster holds 19 RVT cells of 2.23 um2 in all: three INVx2, a BUFx2, two
each of NAND2x1, NOR2x1 and AO22x1, one each of AOI21x1, OAI21x1, AOI22x1,
OAI22x1 and XOR2x1, two DFFHQNx1, and its own TIEHIx1 and TIELOx1. An AO22x1
with one of the cluster's inverters on the select serves as a 2:1 mux,
because the kit has no mux cell. A cell is named ``spare_cNN_NAME_N``
(spare_c07_nand2_1), and the cluster's tie nets ``spare_cNN_one`` and
``spare_cNN_zero``. Clusters are numbered row by row from the south-west
corner.

The clusters of each level are given in the following table. The share is
taken of the standard-cell area without the spares at the routed stage.

==========  ======  ===========  ========  =====  ==========  ======  =====
Level       Grid    Pitch (um)   Clusters  Cells  Area (um2)  Share   Run
==========  ======  ===========  ========  =====  ==========  ======  =====
dmp_part    6 x 4   18.6 x 17.3  24        456    53.5        1.10%   R6
dmp_top     12 x 6  43.2 x 42.9  30        570    66.9        1.14%   T12
==========  ======  ===========  ========  =====  ==========  ======  =====

At the top, 42 of the 72 grid points fall on a macro, a partition or a halo
and hold no cluster. The list of spares of each level, with their masters,
is written by the placement (``spares.txt``), and the project's cell check
found every one present with its master on the final layouts of R6 and T12.

The inputs of every spare are tied to its cluster's tie cells and the
outputs are left open. The flip-flops have D and CLK tied low, so they lie
outside every clock tree and scan chain and are not timed. Every spare cell
and tie net is set dont_touch, so no repair sizes, buffers or removes them.
Spares count neither as hold-fix cells nor in the standard-cell area of
which the hold-fix and SLVT shares are taken.

An ECO reaches a spare on the routed database without moving a cell. It
lifts dont_touch from the chosen cells and their tie net, connects their
inputs to the changed logic in place of the tie net, and the router redoes
only the nets that it touches, so only the metal and via layers change. A
spare flip-flop must have its CLK moved to a nearby leaf net of its tree,
and its clock arrival must then be checked against the skew limit. The RTL
and the flow scripts stay as they are, and the ECO is signed off with its
own configuration under the same limits.

Release 1.1 made the first such ECO, at the top, on four spares of clusters
c15 and c17 (section 12). Release 1.5 lays both levels out anew from the
RTL, so every spare of its layouts is unused.

10 Hand-off views
=================

10.1 Set
--------

The hand-off views are built by ``make views`` into ``build/views`` for both
levels, from the layouts of R6 and T12. The set is given in the following
table.

========================  ===================================================
View                      Content
========================  ===================================================
GDS                       the routed layout with the kit's cells
DEF                       the routed design with placement, wires and pins,
                          from release 1.3 on
LEF                       abstract with pins, supply straps and obstructions
Liberty                   timing model at SS, TT and FF
Netlist                   final Verilog netlist
SPEF                      extracted parasitics, one file a corner
SDC                       one file a mode and corner, standalone, with each
                          port delay resolved to a number at that corner's
                          clock arrival
Hold-fix report           hold-fix cells by the class of endpoint they serve
Boundary hold report      flat hold slack of the partition-to-top paths at
                          every corner
========================  ===================================================

10.2 Hold-fix cells
-------------------

The hold-fix cells of each level are given in the following table, as a
share of the standard-cell area without the spares.

==========  ======  ==========  ===========  ======  =====  =====
Level       Cells   Area (um2)  Cell area    Share   Limit  Run
==========  ======  ==========  ===========  ======  =====  =====
dmp_part    1,858   145.9       4,864.6 um2  3.00%   8%     R6
dmp_top     4,137   283.4       5,864.6 um2  4.83%   10%    T12
==========  ======  ==========  ===========  ======  =====  =====

In the partition the input ports take 1.50% and the scan and lockup links
1.00%. At the top the scan and lockup links in shift take 2.87%, the rx
ports into the partitions 1.31% and the macro inputs 0.58%. The partition
buses, the ring and the output ports of the top need no hold cell.

10.3 Views against flat timing
------------------------------

The timing of the top on the partition's views was compared, group by group
of boundary paths, with flat timing of both layouts (views of R6 and T12,
rebuilt in RL1 with the same figures).
The largest difference in the views' favour on a func hold check is
2.8 ps (fifo_head at SS), and on a func setup check 2.6 ps (estimate_read at
SS). A chip that times the block on its views must therefore keep 3.0 ps of
margin on the hold and setup of these paths, and 3.0 ps in shift as well.
In shift the views read the scan and ring paths 15 to 84 ps worse than flat
timing, which needs no margin. No boundary path has negative flat slack.

Flat timing of R6 in T12 with extracted wires at both levels is given in the
following table. It passes in both modes.

======  =======================  ===================
Mode    Setup                    Hold
======  =======================  ===================
func    +22.5 ps at SS           +3.5 ps at FF
shift   +1,965.2 ps at SS        +3.5 ps at FF
======  =======================  ===================

11 Open items
=============

The open items are given in the following table.

===============================  ===============================  ===============================
Item                             Figure                           Reason or state
===============================  ===============================  ===============================
Testbench time                   120 to 158 s for the twelve      The runs stream 67 whole
                                 runs against 40 s (SF1, BT1,     symbols, 1.95 ms of simulated
                                 RL1)                             time, so they cannot take
                                                                  under 54 s. The miss stands in
                                                                  signoff/pending.
Hold margin at FF                +3.5 ps in flat timing and in    Down from +9.9 ps (T10),
                                 sign-off (RL1)                   because hold repair no longer
                                                                  pads endpoints that meet its
                                                                  margin. The views read hold
                                                                  up to 2.8 ps better than flat
                                                                  timing (section 10.3).
SRAM views                       typical Liberty only, no         Timing, power and IR drop at
                                 layout                           the top are estimates
                                                                  (section 8).
Sampled checks                   DRC on 36 of 96 windows          The sign-off command's notes
                                 (partition) and 276 of 1,378     give these (RL1).
                                 (top), and 27 and 345 compare
                                 points on random cycles
Spare cells                      4 of 570 used at the top (E1,    The ECO of release 1.1 used
                                 RL2)                             them. The partition's spares
                                                                  are untried.
===============================  ===============================  ===============================

The loss of a result in a symbol's last group, open on T10, is counted
since the change of section 12 of the block specification, which T12
contains. The testbench's drop run (``+test=drop``) covers it.


12 Revision 1.1
===============

Release 1.1 changed the top's function by a metal-only ECO on the routed
layout of release 1.0. Release 1.5 keeps that function and lays the top out
anew (section 16), so the patch, its spares and its figures below describe
releases 1.1 to 1.4; its scripts run at commit 6d59adf. Revision 1.1 of the interface specification gives the
change, which an integrator sees in two places:

* Egress header bit [38] (``flagged``) is 1 when the packet is known to be
  untrusted at its header, because its allocation's DMRS symbol was not
  processed in full or its first RE rests on a lost group. fh_tuser on the
  packet's last beat is then 1 as well.
* The top's ID register (node 0, address 0x00) reads 444D5032.

Nothing else changes. The die, core, pins and their order, the power grid
and bump sites, the clock trees, the scan chains, the resets and the port
budgets are those of 1.0. The partition is not rebuilt, and its layout,
LEF, Liberty, netlist and parasitics are those of 1.0, byte for byte. The
top's LEF is unchanged. Its Liberty keeps every pin and arc, and its values
moved by at most 1.73 ps (scan_out at SS) and by 0.04 ps or less on the
functional ports, because the top was extracted again with the patch's
wires (RL2).

The patch drives the D inputs of u_pktz.stock[38] and
u_ring_node.resp_rdata[1:0] through the four spares of section 9. No cell
was added, removed, moved or resized, and no register was added. Only the 14
nets whose pins changed were routed, on M1 to M4 and the vias V1 to V3. Masks
M5 to M9 and V4 to V9 are unchanged, so they are reused. Timing at every
mode and corner moved by at most 0.1 ps in the flow's extracted report, and
the patched paths keep at least +50.8 ps of setup slack at SS (E1). The
record of the patch is runs/E1.rst, and that of the release run
runs/RL2.rst.



13 The 1.25 GHz grade
=====================

Release 1.2 adds a faster grade of the block, with core_clk at 1.25 GHz
(0.800 ns) in mode func. Its levels are ``dmp_part_1250`` and
``dmp_top_1250``, built by ``make GRADE=1250`` into folders of their own.
The modules, their function (that of release 1.1), the modes, the clock,
port and instance names, the scan chains and the other clocks are the
block's. The grade is placed from the block's synthesized netlists: the
partition's, and the top's synthesis of the 1.1 RTL.

13.1 What stays and what is swapped
-----------------------------------

The grade replaces the 1.125 GHz block in place. The views that stay and
those that an integrator must swap are given in the following table.

===============================  ==========  ===================================
View or feature                  Grade       Basis
===============================  ==========  ===================================
LEF of each level                stays       equal to the block's
                                             (``make dropin-check``, G8, RL4 against RL3,
                                             RL6 against RL5)
Die, core, pins and pin order    stays       the top takes the block's pins
                                             (flow/dmp_top_pins.tcl)
Partition and macro places       stays       as the block's
Power grid, bump sites, spares   stays       as the block's
Scan chains, function, RTL       stays       release 1.1
GDS, netlist, SPEF               swap        new layouts
Liberty, SS, TT and FF           swap        new timing
SDC of each mode                 swap        core_clk at 800 ps, and the
                                             bounds that follow it
===============================  ==========  ===================================

An integrator who keeps the block's SDC times the grade at 889 ps. The
grade's func SDC bounds the resets and the rx, fh and ring crossings at
800 ps, the period. At the top it also bounds the resets at the partitions'
reset pins at 600 ps, because a partition's view times those pins against
its own clock pin and so takes the partition's clock insertion (about
200 ps at SS) off a bound that is set without clock latency.

13.2 Port budgets
-----------------

The partition's core_clk budgets are set again for 800 ps less 24 ps of
setup uncertainty. They are given in the following table, beside the
block's.

=============================  =====  ==========  ==========
Ports                          Dir    Block       Grade
=============================  =====  ==========  ==========
sched_*, part_id               in     600 ps      560 ps
est_rdata                      in     700 ps      660 ps,
                                                  minimum 180 ps
smp_*                          out    450 ps      420 ps
ps_*                           out    350 ps      330 ps
est_addr, est_ce, est_we,      out    350 ps      330 ps
est_wdata
scan_in, scan_out (func)       both   500 ps      450 ps
=============================  =====  ==========  ==========

est_rdata comes from the top's macros, no earlier than their clock-to-output
of 196 ps with the early derate, so its minimum input delay is 180 ps in
both modes. The partition's hold repair then leaves its input register
unpadded, which the one-cycle estimate read needs at 800 ps. Flat timing
shows the top's side: the estimate read keeps +64.4 ps of hold at FF and
+171.7 ps of setup at SS (G8). The partition carries no hold-fix cell on any
est_rdata input, where the block's carries 474 on its 128 inputs (RL2).

13.3 Figures
------------

The grade's figures are given beside the block's in the following table.

===============================  ======================  ======================
Figure                           Block (1.125 GHz)       Grade (1.25 GHz)
===============================  ======================  ======================
Setup, sign-off, partition/top   +4.6 / +32.0 ps (RL1)   +17.9 / +31.5 ps (RL6)
Hold, sign-off, partition/top    +5.0 / +3.5 ps (RL1)    +5.4 / +5.6 ps (RL6)
Flat timing func, setup/hold     +22.5 / +3.4 ps (E1)    +12.7 / +5.6 ps (G8)
SLVT share, partition/top        0% / 11.6% (RL1)        0% / 19.9% (G8)
Hold-fix share, partition/top    3.00% / 4.83% (RL1)     2.17% / 5.07% (G8)
Power, workload, top             109.27 mW (RL1)         116.61 mW (RL6)
Static IR drop, top VDD/VSS      1.14% / 1.17% (RL1)     1.20% / 1.23% (RL6)
Core insertion, flat SS          458 ps (T12)            460 ps (G8)
===============================  ======================  ======================

The views read the grade's boundary groups within 3.4 ps of flat timing in
func, in the views' favour on fifo_head hold at SS (G8). A chip that times
the grade on its views must keep 3.5 ps of margin on the hold and setup of
these paths, where the block needs 3.0 ps.

14 The 60 MHz-carrier derivative
================================

The derivative for 60 MHz carriers is the block with one matched-filter lane
per partition and a carrier of 162 PRBs, on outlines of its own, at the
block's 1.125 GHz. Its levels are ``dmp_part_c60`` and ``dmp_top_c60``, built
by ``make DERIVATIVE=c60`` into folders of their own. The clocks, modes,
ports, pin edges, instance names and the 15 SRAMs are the block's, and so is
every target but the throughput floor (block specification, section 13).
The derivative was released in 1.3 (run RL7) but not signed off, since its
partition caught 13 of 20 control mutants against 14. Release 1.5 is
not signed off: its partition passes the sign-off command with 14 of 20
(RL16), but fills 60.1% of its frozen core against 58% within 1 point. Its
flat timing passes on the layouts of release 1.5 (+12.0 ps setup at SS).

The sign-off figures come from DS2, the derivative's second whole sign-off
run (``runs/DS2.rst``), and RL7 gave the same figures on the same layouts.
Figures marked as measured on DS2's layouts were taken by the command named
beside them on a build whose final DEFs equal DS2's and RL7's (MD5
f6d0c785... for the partition and 396cb11c... for the top).

14.1 Outlines
-------------

The outlines were fixed at the derivative's RTL freeze and are given in the
following table (DS2). Both origins are at the south-west corner of the die,
and the core is inset by 1.08 um on every side, as in the block.

==============  ==================  ==================  ============  ====
Level           Die (um)            Core (um)           Die (um2)     Rows
==============  ==================  ==================  ============  ====
dmp_top_c60     483.30 x 241.38     481.14 x 239.22     116,659.0     886
dmp_part_c60    104.328 x 65.88     102.168 x 63.72     6,873.1       236
==============  ==================  ==================  ============  ====

14.2 Pins
---------

The top has the block's 520 signal pins on the block's sides: 272 on the
north edge, 78 on the east, 88 on the west and 82 on the south. Every one is
a 0.024 x 0.084 um shape at the die edge, on M5 on the north and south edges
and on M4 on the east and west edges. The pins by side are given in the
following table (final DEF of DS2, and the same in the hand-off LEF).
Positions are along the edge, from the south-west corner.

=====  =====  ====  =========================================  ====================
Side   Layer  Pins  Ports                                      Position (um)
=====  =====  ====  =========================================  ====================
North  M5     272   rx_clkN, rx_rst_nN, rxN_data, rxN_valid,   over partition N:
                    rxN_first (N = 0 to 3), 68 a partition     30.1 to 92.0,
                                                               144.4 to 206.3,
                                                               258.7 to 320.7,
                                                               373.1 to 435.0
East   M4     78    fh_clk, fh_rst_n, fh_tdata, fh_tkeep,      53.4 to 71.2
                    fh_tlast, fh_tuser, fh_tvalid, fh_tready
West   M4     1     core_clk                                   4.0
West   M4     1     core_rst_n                                 6.0
West   M4     66    desc_data, desc_valid, desc_ready          2.0 to 234.3
West   M4     9     ring_in_data, ring_in_valid                64.1 to 66.1
West   M4     9     ring_out_data, ring_out_valid              238.6 to 239.3
West   M4     2     ring_rst_n, ring_clk                       164.4, 179.0
South  M5     82    scan_in, scan_out, scan_en, test_mode      2.0 to 481.3
=====  =====  ====  =========================================  ====================

The top's DEF has no supply pins. Its LEF carries VDD and VSS as the shapes
of its grid, and the chip reaches them through bumps on the M9 straps
(section 14.6).

The partition's 486 signal pins are given by side in the following table
(final DEF of DS2, and the same in its hand-off LEF).

=====  =====  ====  ============================================  ==============
Side   Layer  Pins  Ports                                         Position (um)
=====  =====  ====  ============================================  ==============
North  M5     68    rx_clk, rx_rst_n, rx_data, rx_valid,          12.1 to 74.0
                    rx_first
South  M5     1     core_clk                                      52.188
South  M5     268   est_addr, est_ce, est_we, est_wdata,          9.2 to 95.1
                    est_rdata
South  M5     129   sched_*, smp_*, ps_*, part_id, core_rst_n,    2.0 to 102.3
                    test_mode, scan_en, scan_in, scan_out
West   M4     11    ring_clk, ring_rst_n, ring_in_data,           40.6 to 47.9
                    ring_in_valid
East   M4     9     ring_out_data, ring_out_valid                 42.5 to 46.2
Core   M6     24    VDD, VSS                                      12 straps each
=====  =====  ====  ============================================  ==============

The supply pins are the partition's 12 VDD and 12 VSS straps on M6, each
0.288 um wide and 102.17 um long, where the block's partition has 13 of each.
The partition's LEF obstructs M1 to M6 over its outline, so the top routes
over it on M7 only, as in the block (section 2.5).

14.3 Hard objects inside the top
--------------------------------

The partitions and SRAMs are fixed at the lower-left corners and
orientations of the following table (final DEF of DS2). FN in the DEF is a
mirror about the y axis (MY). Each object carries a 2 um placement halo.

==================  ================  ============  ====================  ======
Instance            Cell              Size (um)     Lower left (um)       Orient
==================  ================  ============  ====================  ======
u_part0             dmp_part          104.328 x     18.000, 169.536       N
                                      65.88
u_part1             dmp_part          as u_part0    132.336, 169.536      N
u_part2             dmp_part          as u_part0    246.672, 169.536      N
u_part3             dmp_part          as u_part0    361.008, 169.536      N
u_est_mem0_0.u_mem  fakeram_256x128   16.72 x 84    35.084, 77.520        FN
u_est_mem0_1.u_mem  fakeram_256x128   16.72 x 84    61.804, 77.520        N
u_est_mem0_2.u_mem  fakeram_256x128   16.72 x 84    88.524, 77.520        N
u_est_mem1_0.u_mem  fakeram_256x128   16.72 x 84    149.412, 77.520       FN
u_est_mem1_1.u_mem  fakeram_256x128   16.72 x 84    176.132, 77.520       N
u_est_mem1_2.u_mem  fakeram_256x128   16.72 x 84    202.852, 77.520       N
u_est_mem2_0.u_mem  fakeram_256x128   16.72 x 84    263.740, 77.520       FN
u_est_mem2_1.u_mem  fakeram_256x128   16.72 x 84    290.460, 77.520       N
u_est_mem2_2.u_mem  fakeram_256x128   16.72 x 84    317.180, 77.520       N
u_est_mem3_0.u_mem  fakeram_256x128   16.72 x 84    378.068, 77.520       FN
u_est_mem3_1.u_mem  fakeram_256x128   16.72 x 84    404.788, 77.520       N
u_est_mem3_2.u_mem  fakeram_256x128   16.72 x 84    431.508, 77.520       N
u_wgt_mem0.u_mem    fakeram_256x64    16.72 x 42    161.490, 10.032       FN
u_wgt_mem1.u_mem    fakeram_256x64    16.72 x 42    188.210, 10.032       N
u_wgt_mem2.u_mem    fakeram_256x64    16.72 x 42    214.930, 10.032       N
==================  ================  ============  ====================  ======

The partitions stand 5.96 um below the north edge, with 10.0 um channels
between them and strips of 18.0 um at the west edge and 17.96 um at the east.
Each partition's three estimate macros stand 10 um apart in a row centred
under it, 8.0 um below it. The weight macros stand in the south strip and
end 10 um west of the die's middle.

14.4 Port budgets
-----------------

The top's budgets are the block's in both modes (section 5), counted from the
mean clock arrival at each port's registers (section 14.5). Its constraints
(``constraints/dmp_top_c60.func.sdc`` and ``.shift.sdc``) differ from the
block's only in that every core_clk bound is derived from the 889 ps period.

The partition's budgets are set again for the smaller top, as derived in
section 4 of the partition budget note. The budgets of mode func are given in
the following table, in ps of maximum delay. Every minimum delay is 0.

=============================  ====  ========  =====  ==========
Ports                          Dir   Clock     Block  Derivative
=============================  ====  ========  =====  ==========
rx_data, rx_valid, rx_first    in    rx_clk    850    850
sched_*, part_id               in    core_clk  600    580
est_rdata                      in    core_clk  700    700
scan_in                        in    core_clk  500    500
smp_*                          out   core_clk  450    430
ps_*                           out   core_clk  350    330
est_addr, est_ce, est_we,      out   core_clk  350    350
est_wdata
scan_out                       out   core_clk  500    500
ring_in_*                      in    ring_clk  5,000  5,000
ring_out_*                     out   ring_clk  5,000  5,000
=============================  ====  ========  =====  ==========

In mode shift every port of the partition has 2.0 ns of the 5 ns period in
each direction, as in the block, and its reset inputs are held for removal
from 50 ps before the partition's own mean arrival. The budgets stand in
``constraints/dmp_part_c60.func.sdc`` and ``.shift.sdc`` and are judged by
the partition's sign-off configuration.

14.5 Clocks
-----------

The arrival of core_clk at each group of sinks is given in the following
table, measured on DS2's layouts by ``make DERIVATIVE=c60 part-clocks
top-clocks``. Times are in ps and, as in section 4.2, are the midpoint of
early and late arrival, so they leave out the derates. A partition's
registers are its pin arrival plus the latency of its timing view.

==========================  ===============  ===============  ===============
Sinks                       SS               TT               FF
==========================  ===============  ===============  ===============
Partition core_clk pins     248.1 to 251.0   206.3 to 209.0   185.2 to 187.7
Partition registers         395.1 to 422.0   318.9 to 339.1   276.7 to 294.0
Top registers               389.9 to 418.0   299.2 to 326.4   246.6 to 278.5
SRAM clock pins             409.3 to 436.7   318.4 to 338.8   268.4 to 286.3
Flat insertion, late        466.2            361.3            306.7
==========================  ===============  ===============  ===============

The flat insertion delay is the latest late arrival, with the 5% derate, at
any flip-flop or SRAM clock pin, counted from the core_clk pin at the
south-west corner. It is 466.2 ps at SS against 595 ps. The clock trees are
DS1's, because the later hold repair does not touch them, and these figures
equal DS1's.

A flat session on the hand-off netlists and parasitics of both levels
(measured on DS2's layouts) places the latest late arrival at SS and TT at
the clock pin of ``u_wgt_mem1.u_mem``, 466.2 and 361.3 ps, as the report
gives. At FF it is 309.4 ps, at a register of ``u_part3``, which is 2.7 ps
later than the report's figure through the timing view. The session puts the
partitions' 15,844 registers within 15.3, 12.1 and 11.5 ps of one another at
SS, TT and FF, and the whole flat spread at 46.8, 39.6 and 41.7 ps.

The partition's timing view models core_clk from its pin to its registers by
its clock tree path arcs. Their values at zero input slew are given in the
following table, in ps, with the partition's own clock report beside them
(3,961 sinks, counted from the pin with the BUFx4 driver of its
constraints). Both were measured on DS2's layouts, the views by ``make
DERIVATIVE=c60 views``.

==============================  =====  =====  =====
Latency                         SS     TT     FF
==============================  =====  =====  =====
View, minimum clock tree path   140.9  107.2  87.3
View, maximum clock tree path   164.9  124.8  102.2
Own report, latest sink         215.8  155.7  122.5
==============================  =====  =====  =====

Port budgets count from the mean clock arrival at the registers of each
port's clock (section 4.4). The mean arrival of each clock at the top's own
registers, with the SRAMs for core_clk, is given in the following table (ps,
measured on DS2's layouts by ``make DERIVATIVE=c60 top-clocks``).

==========  =====  =====  =====
Clock       SS     TT     FF
==========  =====  =====  =====
core_clk    401.9  308.2  255.6
fh_clk      148.1  104.1  79.7
ring_clk    395.4  295.7  239.4
==========  =====  =====  =====

The spread of core_clk arrival is given in the following table, in ps,
against 80 ps per level and 100 ps flat (measured on DS2's layouts by the
same commands).

=============================  =====  =====  =====  =====
Spread                         SS     TT     FF     Limit
=============================  =====  =====  =====  =====
Partition, 3,961 sinks         15.4   11.7   10.4   80
Top registers and SRAMs        46.8   39.6   39.7   80
Partition pins                 2.9    2.6    2.5
Flat                           46.8   39.9   47.5   100
=============================  =====  =====  =====  =====

14.6 Power and IR drop
----------------------

The power and static IR drop of the derivative are given in the following
table (DS2). The power is that of the workload run. The drop is the worst
rail of each level, against its share of the specification's 3%.

============  ==========  ================  =====
Level         Power       IR drop, worst    Share
============  ==========  ================  =====
dmp_part_c60  5.72 mW     0.32%             1%
dmp_top_c60   97.36 mW    1.07%             2%
============  ==========  ================  =====

The top's figure counts each partition at the 5.716 mW of the partition's
own run, and each fakeram_256x128 at 1.6 mW and fakeram_256x64 at 0.9 mW, as
the limits give them, so the top's power and drop are estimates (section 8).
The worst drops of the two levels add to 1.39% against 3%. The partition is
fed over its 12 M6 pin shapes of each rail. The top is fed at 72 bump sites
of each rail, where its M9 and M8 straps cross, as given in the following
table. The chip's bumps must stand at these sites, or at a denser set, for
the top's figure to hold.

=====  =====  =========================  =========================
Rail   Sites  x (um)                     y (um)
=====  =====  =========================  =========================
VDD    72     16.08 + 40i, i = 0 to 11   16.08 + 40j, j = 0 to 5
VSS    72     26.08 + 40i, i = 0 to 11   26.08 + 40j, j = 0 to 5
=====  =====  =========================  =========================

14.7 Differences from the block
-------------------------------

The figures in which the derivative differs from the block are given in the
following table.

==============================  ======================  ======================
Figure                          Block                   Derivative
==============================  ======================  ======================
Carrier                         273 PRBs                162 PRBs
Matched-filter lanes            2 a partition           1 a partition
Throughput, workload            114.08 M RE/s (RL1),    57.03 M RE/s (DS2),
                                floor 92                floor 54.5
Latency, worst                  33 cycles (RL1)         27 cycles (DS2)
Synthesized cells, partition    23,902 (R6)             19,737 (DS2)
Synthesized cells, top          28,727 (T12)            28,717 (DS2)
Partition die                   113.616 x 71.28 um      104.328 x 65.88 um
Top die                         520.452 x 259.74 um     483.30 x 241.38 um
Partition supply straps         13 a rail               12 a rail
Bump sites, VDD and VSS         91 and 78               72 and 72
Power, workload, top            109.27 mW (RL1)         97.36 mW (DS2)
Flat insertion at SS            458 ps (T12)            466 ps (DS2's
                                                        layouts)
==============================  ======================  ======================

The latency counts from a resource element's last word at a partition's FIFO
output. The derivative's lane takes its words from the FIFO head, so the
time from a word's arrival at the FIFO input to its LLRs is the same as with
the block's stage buffer (block specification, section 13.4).

14.8 Hand-off views
-------------------

The derivative's cells and modules keep the block's names (``dmp_part``,
``dmp_top``), so its LEF macros, Liberty cells, netlist modules, SPEF designs and GDS
structures carry the same names as the block's. One library can therefore
hold the partition of the block or that of the derivative, not both, and the
block's and the derivative's views must never be loaded together.

``make DERIVATIVE=c60 views`` writes the derivative's views into
``build/views_c60``, the set of section 10.1 with a manifest of their MD5
sums. RL7's manifest is the release's reference, and its main sums are
given in ``runs/RL7.rst``. Every file is named after its level and states the level near its top
in the format's own syntax, where the block's files carry the module name
alone. The partition's files are given in the following table, and the top's
are named alike after ``dmp_top_c60``.

================  ===============================  ===================================
View              File                             Level name inside
================  ===============================  ===================================
GDS               dmp_part_c60.gds                 library name (LIBNAME)
DEF               dmp_part_c60.def                 first line, ``#`` comment
LEF               dmp_part_c60.lef                 first line, ``#`` comment
Liberty           dmp_part_c60_SS.lib, TT, FF      first line, ``/* */`` comment, and
                                                   the library name (dmp_part_c60_SS)
Netlist           dmp_part_c60.v                   first line, ``//`` comment
SPEF              dmp_part_c60_SS.spef, TT, FF     ``//`` comment after the ``*SPEF`` line
SDC               dmp_part_c60.func.SS.sdc, and    first lines, ``#`` comments
                  shift, TT, FF alike
Hold-fix report   hold/dmp_part_c60.txt            file name only
================  ===============================  ===================================

The macro, cell, module and design names inside the files, and the GDS
structure names, are ``dmp_part`` and ``dmp_top`` as in the block. Only the
library name of the GDS copy in the views folder is changed, so the GDS of the
routed run keeps its own bytes. The GDS files carry zero dates. The top's
views and its timing through the views read the partition's views by these
names. ``make DERIVATIVE=c60 views`` fails when a view lacks its level name
in its file name or header.

The hold-fix cells of each level are given in the following table, as a
share of the standard-cell area without the spares (DS2, and the same in the
views' hold-fix reports measured on DS2's layouts).

============  ======  ==========  ===========  ======  =====
Level         Cells   Area (um2)  Cell area    Share   Limit
============  ======  ==========  ===========  ======  =====
dmp_part_c60  1,530   127.1       4,105.4 um2  3.10%   8%
dmp_top_c60   3,699   258.7       5,830.4 um2  4.44%   10%
============  ======  ==========  ===========  ======  =====

In the partition the input ports take 1.86% and the scan and lockup links
0.75%. At the top the scan and lockup links in shift take 2.38%, the rx
ports into the partitions 1.06%, the weight macro inputs 0.55% and the
estimate macro inputs 0.24%. The partition buses, the ring and the output
ports of the top need no hold cell.

The timing of the top on the partition's views was compared, group by group
of boundary paths, with flat timing of both layouts, measured on DS2's
layouts by ``make DERIVATIVE=c60 views``. The views read hold up to 2.5 ps
better than flat timing (fifo_head at SS) and setup up to 2.0 ps better
(estimate_read at SS), in both modes. A chip that times the derivative on its
views must therefore keep 2.5 ps of margin on the hold and 2.0 ps on the
setup of these paths. No boundary path has negative flat slack. Flat timing
with extracted wires at both levels is given in the following table, and it
passes in both modes.

======  =======================  ===================
Mode    Setup                    Hold
======  =======================  ===================
func    +12.6 ps at SS           +6.0 ps at FF
shift   +1,973.8 ps at SS        +6.0 ps at FF
======  =======================  ===================

Each standalone SDC file, read back with the hand-off netlist and
parasitics alone, gave the worst slacks of the project's constraints at its
mode and corner, for both levels.

15 The low-power revision
=========================

Release 1.4 adds a low-power revision of the 1.125 GHz block, with the
block's function (release 1.1), clocks, modes, ports, outlines, pins and pin
order, macro places, power grid and bump sites. Its levels are
``dmp_part_lp`` and ``dmp_top_lp``, built by ``make REVISION=lp`` into folders
of their own, and its RTL changes sit behind the design define DMP_LP (block
specification, section 14). The partition is the block's: the same
synthesized netlist, placed and routed to RL5's final DEF. The top takes a
clock gate for each macro and for eight groups of its own registers.

15.1 What stays and what is swapped
-----------------------------------

The revision replaces the block in place. The views that stay and those
that an integrator must swap are given in the following table.

===============================  ==========  ===================================
View or feature                  Revision    Basis
===============================  ==========  ===================================
LEF of each level                stays       equal to the block's
                                             (``make REVISION=lp dropin-check``,
                                             LP1)
Die, core, pins and pin order    stays       the top takes the block's pins
                                             (flow/dmp_top_pins.tcl)
Partition and macro places       stays       as the block's
Power grid, bump sites           stays       as the block's
Partition's GDS, netlist,        stays       the block's layout; equal MD5 sums
Liberty, SPEF, SDC                           in the views' manifest
Top's GDS, netlist, SPEF         swap        new layout
Top's Liberty, SS, TT and FF     swap        new timing
Top's SDC of each mode           swap        the block's constraints, resolved
                                             on the new layout
Function, clocks, bounds         stays       release 1.1, the block's SDC
===============================  ==========  ===================================

15.2 Macro clock gates
----------------------

Each of the 15 macros takes its clock through an integrated clock gate of
its own (ICGx2), which stands beside the macro's clock pin outside its
halo: ``u_est_gate{p}_{k}`` for the estimate macro ``u_est_mem{p}_{k}``,
enabled by est_ce[k] of partition p, and ``u_wgt_gate{k}`` for the weight
macro ``u_wgt_mem{k}``, enabled by weight_ce. Each enable is a register
output or an OR of two, and read data is sampled only in the cycle after
its enable, so every access keeps its own clock edge. A chip-level test
flow must know the gates' rule, which is that of every clock gate in the
design: the test enable is scan_en, so in shift every gate is open and
every macro is clocked on each shift cycle, and in capture a macro is
clocked only when its ce is set. The gates are on the top's ungated tap,
and the tree is balanced through them. The clocks of the routed top are
given in the following table, in ps.

============================  ===============  ===============  ===============
Figure                        SS               TT               FF
============================  ===============  ===============  ===============
Flops, earliest to latest     391.1 to 415.6   293.5 to 317.5   239.2 to 264.5
Macros, earliest to latest    404.7 to 429.4   311.0 to 325.9   258.4 to 268.7
Spread, top level             38.3             32.4             29.5
Spread, flat                  40.7             50.4             57.1
Insertion, from the pin       458.2            357.7            308.6
============================  ===============  ===============  ===============

The enables are clock-gating checks against each gate's own clock pin. In
flat timing the estimate enables keep 446.9 ps of setup at SS and 66.6 ps
of hold at FF, and the weight enables 232.0 ps and 108.2 ps (LP1). The
partition's est_ce output budget of 350 ps is unchanged.

15.3 Power
----------

The power of the block and of the revision on the workload at TT is given
by group in the following table, in mW. The macro figures rest on the
memories' typical-only views, which charge 1.345 pJ on each clock edge
whatever ce_in is, and are estimates: a compiled memory draws little clock
power while it is not enabled, so real memory views must confirm how much
of the macros' saving stays. The standard-cell figures are measured.

=============================  ==========  ==========  ======================
Group                          Block       Revision    Run
=============================  ==========  ==========  ======================
Partitions, four               33.04       33.04       LB1, LP1
Top's clock network            3.11        2.33        LB1, LP2
Top's sequential cells         2.04        1.26        LB1, LP2
Top's combinational cells      1.82        1.77        LB1, LP2
Macros (estimate)              69.25       57.96       LB1, LP2
Of these, macro clock pins     45.40       1.09        LB1, LP1
Total                          109.27      63.32       LB1, LP2
=============================  ==========  ==========  ======================

Of the macros' figure, 21.90 mW is the specification's IR figure that the
sign-off configuration adds to each instance, the same in both. Leakage is
0.0145 mW in a partition and 0.055 mW in the top's own cells, well under a
percent, so no cell's threshold was changed. The idle power of the block's
top (clocks running, resets released, registers written, no samples and no
descriptors) is 85.0 mW (LB1), of which the macros' clock pins draw
45.39 mW, and that of the revision's top is 37.95 mW (LP2): the partitions
draw 2.93 mW each in both, the top's own cells 4.05 and 2.39 mW, and the
idle macros only their leakage and the configured figure.

15.4 Sign-off figures
---------------------

The release run RL8 signed off both levels under the release bars. Its
figures are given in the following table, beside the block's.

=================================  ==================  ==================
Figure                             Block (RL1)         Revision (RL8)
=================================  ==================  ==================
Setup, sign-off, partition / top   +4.6 / +32.0 ps     +4.6 / +20.6 ps
Hold, sign-off, partition / top    +5.0 / +3.5 ps      +5.0 / +3.1 ps
Flat timing func, setup / hold     +22.5 / +3.4 ps     +12.2 / +6.2 ps
Flat timing shift, hold            --                  +3.3 ps
Static IR drop, top VDD / VSS      1.14% / 1.17%       1.12% / 1.14%
Hold-fix share, partition / top    3.00% / 4.83%       3.00% / 4.05%
SLVT share, top                    11.6%               10.0%
Power, workload, top               109.27 mW           63.32 mW
=================================  ==================  ==================

The views read the revision's boundary groups and gate enables within
3.5 ps of flat timing for hold and 3.0 ps for setup (RL8), so a chip that
times the revision on its views must keep those margins, against 3.0 ps for
the block.


16 Release 1.5
==============

Release 1.5 repairs three defects of the RTL that every design shares. What
the chip sees of each is given in the following table.

=================================  ==================================================
Change                             What the chip sees
=================================  ==================================================
Lag between sample streams         The streams may lag one another by up to 24 words
                                   at any word, start skew included (interface
                                   specification 5.1), with no loss. The ingress
                                   FIFO holds 48 words.
Late descriptor that breaks a      Counted in REJECT_COUNT alone, an overlap with an
rule                               entry included (interface specification 5.3).
desc_ready and fh_tvalid at a      Each falls as its reset asserts, so no transfer
reset                              takes place at any edge while the reset is low
                                   (interface specification 4.2). A MAC that holds
                                   a beat sees fh_tvalid fall with fh_rst_n.
=================================  ==================================================

Every level is synthesized and laid out anew from the repaired RTL. The
outlines, the top's pins and their order (placed from the record of the
block's first release, ``flow/dmp_top_pins.tcl``), the macro places, the
grid and the bump sites are those of the earlier releases, so the block and
the low-power revision drop into the same place. The partition's scan
netlist fills 58.7% of its frozen core, with the synthesis settings of
block specification 11.2, and the layout routes with no violation. No spare cell
is used. The ECO of release 1.1 and its base in ``rtl/base`` stay in the
tree outside the build and run at commit 6d59adf.

The figures of release 1.5 that the chip reads are given in the following
table, beside those of releases 1.0 and 1.1 (RL1, flat timing of the
patched top from E1) from sections 2 to 11.

=================================  ==================  ==================
Figure                             Block 1.0, 1.1      Block 1.5 (RL15)
=================================  ==================  ==================
Setup, sign-off, partition / top   +4.6 / +32.0 ps     +4.4 / +29.9 ps
Hold, sign-off, partition / top    +5.0 / +3.5 ps      +3.7 / +1.9 ps
Flat timing func, setup / hold     +22.5 / +3.4 ps     +16.4 / +3.0 ps
Flat timing shift, hold            --                  +3.0 ps
Static IR drop, partition          0.32% / 0.24%       0.26% / 0.26%
Hold-fix share, partition / top    3.00% / 4.83%       3.49% / 4.60%
SLVT share, top                    11.6%               9.4%
Power, workload, partition         8.26 mW             6.009 mW
Latency, worst / typical           33 / 29 cycles      33 / 29 cycles
Static IR drop, top VDD / VSS      1.14% / 1.17%       0.97% / 1.01%
Power, workload, top               109.27 mW           100.0 mW
=================================  ==================  ==================

The views of release 1.5 read within 2.0 ps of flat timing for hold and
1.5 ps for func setup (RL15), so a chip that times the block on its views
keeps 3.0 ps there, as before. For shift-mode setup it keeps 37.0 ps,
because a scan path reads that much better through the views. The revision's partition is the block's, and its top's
workload power is 54.32 mW (RL17) against the goal of 75.0 mW. Both are
signed off (RL15, RL17). With the clocks running and no samples or
descriptors, the block's top draws 79.15 mW and the revision's 32.34 mW,
partitions included (IP1).

The 1.25 GHz grade and the 60 MHz-carrier derivative were laid out anew in
the same way. Their figures of release 1.5 are given in the following
table.

=================================  ==================  ==================
Figure                             Grade (RL18)        Derivative (RL16)
=================================  ==================  ==================
Setup, sign-off, partition / top   +18.1 / +22.2 ps    +0.4 / +40.8 ps
Hold, sign-off, partition / top    +3.3 / +3.2 ps      +2.4 / +1.4 ps
Flat timing func, setup / hold     +14.2 / +3.7 ps     +12.0 / +4.1 ps
Hold-fix share, partition / top    2.17% / 5.46%       4.01% / 5.25%
SLVT share, top                    22.3%               12.9%
Power, workload, partition / top   6.421 / 107.93 mW   3.865 / 90.73 mW
Static IR drop, top VDD / VSS      1.07% / 1.05%       1.16% / 1.05%
Partition scan netlist, of core    58.7%               60.1%
=================================  ==================  ==================

The grade is signed off (RL18). Both levels of the derivative pass the
sign-off command, but its partition fills 60.1% of its frozen core against
58% within 1 point, so the derivative is not signed off (RL16).
