.. ============================================================================
.. spec.rst
.. Block specification of Offshore-DMP
.. ============================================================================

==================================
Offshore-DMP block specification
==================================

1 Design
========

Offshore-DMP equalizes uplink PUSCH for one 100 MHz NR carrier at 30 kHz
subcarrier spacing (273 PRBs, 137 two-PRB bundles) received on 32 antennas,
and sends per user 4-bit LLRs in the simplified max-log form of interface
specification 7.8 to the distributed unit over a 64-bit AXI4-Stream. It is
built in ASAP7 as one top level, ``dmp_top``, holding four copies of the
hardened partition ``dmp_part`` (``u_part0`` to ``u_part3``, west to east),
twelve estimate macros and three weight macros.

Each partition serves eight antennas. It takes sample words from its FFT
cluster through an ingress FIFO, estimates the channel on the DMRS symbol and,
on data symbols, forms the two-layer matched-filter output H^H y of every
resource element (RE) over its eight antennas. The top sums the four partial
sums, solves a 2x2 MMSE per bundle with the bias removed, equalizes, computes
simplified max-log LLRs from QPSK to 256QAM, quantizes them to 4 bits and
frames them into per-user packets. Descriptors arrive on a 64-bit valid/ready
port, and the registers sit on an 8-bit ring through the top and each
partition.

Ports, word formats, the arithmetic, the registers and every case where two
requests meet are given in the interface specification. This document gives
the structure, the rates, timing and sizes, and the physical plan. The
derivative for 60 MHz carriers of release 1.3 is given in section 13.

2 Structure
===========

2.1 Partition units
-------------------

The partition holds the units in the following table.

==================  ==================================================  ===========
Unit                Function                                            Clock
==================  ==================================================  ===========
dmp_ingress_fifo    48 x 65-bit asynchronous FIFO, Gray pointers, one   rx, core
                    clock gate per entry, head report, overflow and
                    loss counters
dmp_go_seq          command sequencer: claims and pops words, routes    core
                    them to the estimator or the matched filter
dmp_dmrs_est        LS estimate by pilot sign, cover-code despread,     core
                    bundle average, 12+12-bit rounding, Gram terms
dmp_est_port        owns the three estimate macros through the ports,   core
                    double-buffered 384-bit estimate register
dmp_mf              MF_LANES lanes of 16x12 complex products (Booth     core
                    radix-4, 4:2 compressor trees, two stages) and the
                    eight-antenna accumulate in one cycle
dmp_ps_port         partial-sum output registers with the loss flag     core
dmp_part_regs       partition registers                                 core
dmp_ring_node       ring node, registers reached by a handshake         ring, core
==================  ==================================================  ===========

2.2 Top units
-------------

The top holds the units in the following table.

==================  ==================================================  ===========
Unit                Function                                            Clock
==================  ==================================================  ===========
dmp_desc_in         descriptor port, two or three beats, validation     core
dmp_sched           16-entry allocation table, symbol start, group      core
                    commands, lockstep go, loss and recovery, record
                    queues
dmp_pilot_gen       Gold sequence from the descriptor's c_init          core
dmp_est_mux         3:1 read mux per partition, select registered       core
dmp_psum            sum of the four partial sums or Gram terms          core
dmp_mmse            per bundle, (G + noise variance)^-1 with the bias   core
                    removed, sequential reciprocal, weight writes
dmp_eq              2x2 complex weights times the summed vector         core
dmp_llr             simplified max-log LLRs, per-layer scale, 4-bit     core
                    saturation
dmp_pktz            per-user packets of at most PKT_PRB PRBs            core
dmp_egress_fifo     16 x 74-bit asynchronous FIFO to fh_clk              core, fh
dmp_top_regs        top registers                                       core
dmp_ring_node       top ring node                                       ring, core
==================  ==================================================  ===========

Every SRAM, clock gate, clock mux and synchronizer sits behind a wrapper
(dmp_sram_256x128, dmp_sram_256x64, dmp_icg, dmp_clk_mux, dmp_sync_bit,
dmp_sync_reset).

3 Rates
=======

The rates are derived in the following table. Rates are for one partition
unless the table says otherwise.

==============================  =======================================  ===============
Quantity                        Derivation                               Value
==============================  =======================================  ===============
Air rate, whole carrier         3,276 subcarriers x 28,000 symbols/s     91.7 M RE/s
Air rate, one partition         x 8 antennas                             734 M RE-ant/s
Ingress peak                    491.52 MHz x 2 RE per word               983 M RE-ant/s
Group arrival at peak           8 words / 491.52 MHz                     16.3 ns, 18.3 cycles
Data command spacing            ceil(32 / MF_LANES) cycles               16 cycles (2 lanes)
Matched filter                  MF_LANES / 2 RE-ant per cycle            1,125 M (2 lanes)
Top                             2 RE per data command                    140.6 M RE/s (2 lanes)
Ingress bound, whole block      983 M / 8 antennas                       122.9 M RE/s
Egress at 256QAM, two layers    one beat per RE plus 5 headers/symbol    about 114 M of 390.6 M beats/s
==============================  =======================================  ===============

With two lanes a data command takes 16 cycles against 18.3 cycles of group
arrival, so the matched filter keeps up with the ingress peak with 12% to
spare. DMRS, skip and header commands take 8 cycles.

The workload run drives one 14-symbol slot with one full-carrier, two-layer,
256QAM allocation, DMRS on symbol 0, at the peak ingress rate on all four
ports with no gap between symbols. This compresses the slot by 34% against
air timing. The DMRS symbol carries no LLRs, so the expected figure is
13/14 x 122.9 = 114 M RE/s against the requirement of 92.

4 Clocks and resets
===================

The clocks and the behaviour of each reset are given in the interface
specification, section 4. Each level holds a reset synchronizer for every
domain that it uses, and the far side of each FIFO and handshake is reset by
a synchronized copy of the other domain's reset. The minimum reset length is
20 ns, two ring_clk periods.

In mode ``shift`` test_mode and scan_en are 1 and core_clk runs at 200 MHz.
The rx and ring clock muxes of a partition lie inside it, and the fh and ring
muxes of the top at the top, so every tree is fed from the core_clk pin.

5 Pipeline and latency
======================

5.1 Lockstep
------------

The partitions run in lockstep. Each reports its FIFO head (smp_ready,
smp_head, smp_slot, smp_symbol, smp_aligned), and the top sends each command
to all four partitions in the same cycle. The pipelines are identical, so the
four partial sums of an RE reach the top in the same cycle.

The go loop (write pointer synchronizer aside) is the smp_ready register, the
top's input register, the decision and go register, and the partition's input
register and claim, about 7 cycles. It is shorter than the shortest command
spacing of 8 cycles, so no command rests on a stale smp_ready.

5.2 Ingress FIFO depth
----------------------

The top starts a symbol and sends each command only when all four partitions
hold the words for it, so every word by which one stream lags the others
stays in the other three FIFOs. The interface specification (section 5.1)
allows a lag of 24 words between any two streams at any word, start skew
included. The depth budget of the 48-entry FIFO is derived in the following
table.

==========================================================  =====
Term                                                        Words
==========================================================  =====
Lag between streams (8-cycle start skew, 16-word stall)     24
One group, ready at one unclaimed group                     8
Go loop and command window to a group's first pop           6
Write-side view of the read pointer                         3
Spare, taken by an egress hold                              7
Total                                                       48
==========================================================  =====

Because 48 is not a power of two, each pointer holds a lap bit over an index
of 0 to 47 and crosses to the other clock as the Gray code of its state (0 to
95) plus 16. The codes of 16 and 111 differ in the top bit alone, so the wrap
changes one bit, as every other step does.

A probe of the bench in the design review of release 1.5 (run RV1) found the
FIFOs fullest at 40 words, as the write side sees them, with a lag of 24
words, and the first overflow at a lag of 32 words. An fh_tready hold stops
the data commands while the words keep coming, so it spends the spare: at
the 24-word lag a hold of 44 ns was taken and one of 48 ns overflowed
partitions 0 to 2, and with the start skew alone one of 70 ns was taken.

The overflow run skew40 sends one stream 40 rx_clk cycles early. The early
partition overflows after the symbol has started, the overflow is flagged,
the symbol is stopped and the next symbol is processed in full. A skew as
large as the FIFO overflows the early partition before the others hold a
header, so the symbol never starts and only the partitions' counters move.

5.3 Latency budget
------------------

The specification allows 40 core cycles from an RE's last antenna sample at a
partition's FIFO output to its LLRs at the packetizer. The planned budget is
given in the following table. The measured figure is given in section 11.

=============================  ======
Stage                          Cycles
=============================  ======
Partition                      8
Boundary register              1
Sum                            2
Equalizer                      5
LLR                            6
Quantization                   2
Total                          24
=============================  ======

6 Memories
==========

The macros are given in the following table. All are single-port.

================  =====  =================  ==================================
Macro             Count  Instance           Content
================  =====  =================  ==================================
fakeram_256x128   12     u_est_mem{p}_{k}   word k of partition p's bundle
                                            estimate, address = bundle
fakeram_256x64    3      u_wgt_mem{k}       word k of the bundle's weights
                                            and LLR scales
================  =====  =================  ==================================

Read data is valid in the cycle after ``ce_in`` and is registered there. The
kit's model makes read data unknown in a cycle after ``ce_in`` low, so no logic
samples it then. The macros' Liberty is typical only, so they carry a 10%
derate and every figure that rests on them is an estimate.

7 Floorplan
===========

7.1 Partition
-------------

The partition is a rectangle sized at the RTL freeze for 58% utilization,
counted as the scan netlist's cell area over the core, and routes signals on
M1 to M6. The core keeps that size, which the partition's scan netlist of
release 1.5 fills to 58.7% (section 11.2). Its grid has M1 and M2 rails
and M5 and M6 straps, and its supply pins are on M6. The ingress FIFO lies
along the north edge under the sample pins, the estimator and the matched-filter lanes in the middle, and the port
registers along the south edge under their pins. The ring pins are on the west
(in) and east (out) edges, and every other pin is on the south edge, with the
est_* pins facing the macros and core_clk at the middle.

7.2 Top
-------

The top is a rectangle of about 2:1 that routes signals on M1 to M7. The four
partitions stand in a row 6 um below the north edge, with channels of at most
12 um between them. Each partition's three estimate macros stand in a row
directly south of it, 8 um below its south edge, in R0 or MY so that their M4
pins face the partition's est_* pins, each with a 2 um halo. The strip along
the south edge holds the top's datapath: dmp_psum at the middle, dmp_mmse with
the three weight macros and dmp_eq beside it, dmp_llr and dmp_pktz toward the
east and dmp_egress_fifo at the east edge. dmp_desc_in, dmp_sched and the top
ring node are at the west.

M7 straps over the partitions join their M6 supply pins, and an M8 and M9 mesh
carries power over the whole die, fed at the bump sites that the top's
configuration lists. Static IR drop is shared as 1% in the partition and 2% at
the top, because the two drops add for a cell in a partition. For IR analysis
each fakeram_256x128 draws 1.6 mW and each fakeram_256x64 0.9 mW.

The static drops that the sign-off command measured at the workload's power
are given in the following table, as a share of the 0.7 V supply.

==========  =====  ==============  ==============  ==============
Level       Share  VDD             VSS             Run
==========  =====  ==============  ==============  ==============
dmp_part    1%     0.30%, 2.12 mV  0.34%, 2.39 mV  SF1
dmp_top     2%     1.28%, 8.94 mV  1.17%, 8.19 mV  SF1
dmp_top     2%     1.14%, 7.98 mV  1.17%, 8.19 mV  ir alone
==========  =====  ==============  ==============  ==============

The last row is the sign-off command's ir check alone on the layout of T10,
with the bump sites of the frozen die (91 VDD and 78 VSS sites, where SF1
had 78 of each). The worst partition and top drops add to 1.44% on VDD and
1.51% on VSS against the 3% limit.

The outlines are given in section 11.2 and were fixed at RTL freeze.

7.3 Spare cells
---------------

Both levels contain clusters of spare cells for metal-only ECOs. Every
cluster holds the cells in the following table, all RVT, with its own
TIEHIx1 and TIELOx1. The kit has no mux cell, so AO22x1 with one of the
cluster's inverters on the select serves as a 2:1 mux.

====================  =====  ========  ===============
Cell                  Count  Inputs    Name
====================  =====  ========  ===============
INVx2                 3      low       inv
BUFx2                 1      low       buf
NAND2x1               2      high      nand2
NOR2x1                2      low       nor2
AOI21x1               1      high      aoi21
OAI21x1               1      low       oai21
AOI22x1               1      high      aoi22
OAI22x1               1      low       oai22
AO22x1                2      high      mux
XOR2x1                1      low       xor2
DFFHQNx1              2      low       flop
TIEHIx1, TIELOx1      2                tiehi, tielo
Total                 19               2.23 um2
====================  =====  ========  ===============

A cell is named ``spare_cNN_NAME_N`` (spare_c07_nand2_1), and its cluster's
tie nets ``spare_cNN_one`` and ``spare_cNN_zero``. Clusters are numbered row
by row from the south-west corner. Outputs are left open. The
flip-flops have D and CLK tied low, so they lie outside every clock tree and
scan chain.

The clusters are placed after the scan stitch and its incremental global
placement, ahead of repair and legalization, at the centres of a regular
grid over the core. A cluster fills three rows over 3 um, and a grid point
is skipped where the cluster, with 3 um of clearance, would reach a macro,
a partition or a halo. Legalization leaves each cluster within about 4 x
2 um. The clusters of each level are given in the following table, with
their share of the standard-cell area without the spares at the routed
stage.

=========  ======  ===========  ========  =====  ======  =========  =====
Level      Grid    Pitch (um)   Clusters  Cells  um2     Share      Run
=========  ======  ===========  ========  =====  ======  =========  =====
dmp_part   6 x 4   18.6 x 17.3  24        456    53.5    1.10%      R6
dmp_top    12 x 6  43.2 x 42.9  30        570    66.9    1.14%      T12
=========  ======  ===========  ========  =====  ======  =========  =====

At the top, 42 of the 72 grid points fall in keep-outs and are skipped.

Every spare cell and tie net is set dont_touch, which the database keeps,
so no repair sizes, buffers or removes them. The placement writes the list
of spares with their masters (spares.txt), and ``make check-cells`` fails
if a later stage has lost or changed one, or if a level has none. Spares
count neither as hold-fix cells nor in the standard-cell area that the
hold-fix share and SLVT share are taken of, and the synthesized size is
taken before they exist. They do fill sites, so the partition reaches
61.8% after placement and 66.5% after routing (RL15), while its outline is
judged at 58% before them.

An ECO reaches a spare on the routed database without moving a cell. It
lifts dont_touch from the chosen cells and their tie net, disconnects their
inputs from the tie net and connects them to the changed logic, then
reroutes only the touched nets incrementally and removes their old wires
before detailed routing. Only the metal and via layers change. A spare
flip-flop must have its CLK moved to a nearby leaf net of its tree, and its
clock arrival is then checked against the skew limit.

8 Clock distribution and boundary timing
========================================

The core_clk tree at the top is designed. A trunk on M6 and M7 runs from the
south-west pin east along the south strip to the middle of the die, north
between the estimate macros of partitions 1 and 2, and then splits as a
balanced H to the four partitions' core_clk pins at the middle of their south
edges, about 550 um from the pin. The top's own flops and macros are tapped
from the trunk and balanced to the partitions' flop arrival. The plan is
260 ps from the pin to a partition pin and 140 ps inside the partition, about
400 ps in all, against 595 ps at most to any flop or macro clock pin. Skew is
planned at 40 ps per level and 60 ps flat, against 80 and 100.

The macros' clock pins are balanced with the flops, and their inputs meet the
macros' 50 ps hold with one or two buffers each. Only if that cost passes 3%
of the top's cell area may the macros lead the flops, by at most 20 ps at SS.

Port budgets count from the mean clock arrival at the registers of the port's
clock, so the insertion delay does not shorten them. The descriptor port's
400 ps output budget leaves 889 - 400 - 26.7 = 462 ps for clock-to-output, the
output buffer and the wire from a register at the mean arrival, and desc_ready
is driven straight from a register next to its pin.

Every partition-to-top bus is registered at both ends. The estimate read and
the eight-antenna accumulate are single-cycle paths and stay so. The
partition's port budgets, derived from this plan, are given in the partition
budget note. rx_clk{n} enters next to partition n and reaches only it. fh_clk
stays in the east strip. ring_clk reaches the top node and the four
partitions' west edges through a small balanced tree.

9 Test
======

9.1 Scan
--------

Every flop except the reset synchronizers is on a scan chain. Flops are
swapped for SDFH scan flops after the floorplan and stitched by placement
after the first global placement. SDFH has only QN, so chains invert. Each
partition has eight chains, each to its own top port, and the top has eight.
A chain stays within one clock tree, and where it must cross a tree it passes
a lockup latch (DLLx1). Chain lengths are balanced to within 10%, and no
chain ends on a synchronizer's first stage. Scan outputs are held low in
``func`` by scan_en.

9.2 Test plan
-------------

The top-level testbench (``tb/dmp_top_tb.sv``) is self-checking and sees
only the ports of dmp_top. It drives the four sample streams, the
descriptor port, the MAC and the ring host from the cases that the reference
model generates, and compares every egress beat with the model's. A symbol
that a run loses on purpose is judged by rule: the packets sent before the
stop are exact, the packet open at the stop is flagged or cut with a closing
beat, and nothing of that symbol follows. Every run also checks the
handshake rules, the outputs of each domain around its reset and the ring
framing.

The header flag (bit 38) of every packet is checked against the bench's
expectation. It must be 1 when the model flags the packet, when the
allocation's DMRS symbol was stopped, or when the packet starts at or after
a group that the run loses at a known place. It must be 0 when the packet
starts before the earliest group that the run's losses can reach. A packet
in between is open, and its header flag is allowed only with a flagged last
beat. Each run prints the three counts, and the pkt1 and reset_rx runs fail
when no packet is expected flagged.

Every run also checks, once a domain has run, that desc_ready and fh_tvalid
are 0 at each rising edge that finds core_rst_n or fh_rst_n low, wherever the
reset falls between two edges.

The twelve runs (``tb/runs.txt``) are given in the following table. The
sign-off command's design check allows at most twelve.

================================  ========  ==================================================
Run                               Case      Checks
================================  ========  ==================================================
``+test=pkt1 +seed=6``            short     PKT_PRB = 1, every register's reset value,
                                            scratch registers, unknown addresses, a frame for
                                            no node, and a frame for no node passed at the
                                            core rate in capture (test_mode 1, scan_en 0).
                                            A second pass loses the first group of PRB 272
                                            in one partition: header flag on that packet
                                            alone
``+test=skew40 +seed=4``          short     one stream 40 rx_clk cycles early: overflow
                                            after the symbol has started, stopped symbol,
                                            LOSS_COUNT, STATUS.loss and the partition
                                            counters
``+test=stall +seed=5``           short     fh_tready held low for 3 us inside a packet:
                                            closing beat, overflows, then CLEAR of every
                                            counter and of STATUS.loss
``+test=skew8 +seed=3``           short     streams 8 rx_clk cycles ahead and behind; in
                                            symbol 2 the lagging stream also pauses in
                                            mid-symbol to a lag of exactly 24 words: every
                                            packet whole and unflagged, no counter moved
``+test=reset_core +seed=7``      short     core reset alone with a beat held by the MAC and
                                            a descriptor cut: ring error bit, desc_ready,
                                            frame close, descriptor in the first cycle after
                                            release, registers back to reset values
``+test=reset_fh_ring +seed=9``   short     fh reset alone with a beat held: STATUS[5],
                                            abandoned packet, one loss. Ring reset inside a
                                            frame: old or new value, first frame after release
                                            lost or correct, top registers kept
``+test=reset_rx +seed=8``        short     rx resets of every partition: long, minimum
                                            length, in the DMRS symbol and across a header,
                                            aligned bits, packets of an allocation whose
                                            DMRS symbol was stopped, flagged in the header
                                            and the last beat
``+test=mixed +seed=2``           mixed     two slots with a TDD gap, every modulation, one
                                            and two layers, PKT_PRB = 25, MAC gaps, input
                                            pauses, full table, and four refused
                                            descriptors: late, overlapping, invalid, and
                                            late and overlapping in the symbol in progress
                                            (REJECT_COUNT, not LATE_COUNT)
``+test=corners +seed=11``        corners   16 one-bundle allocations, data commands 18 to 19
                                            cycles after a DMRS bundle and one that meets the
                                            estimate write, clipped samples
``+test=drop +seed=12``           short     a header inside group 1,636 of partition 1 twice,
                                            then a loss in the last group alone (partition 2,
                                            symbol 3) counted after a CLEAR. The packets cut
                                            by these losses have no header flag
``+test=reset_sweep +seed=10``    short     from a random start: ring resets over every cycle
                                            of a write frame, core resets over a ring
                                            handshake, and fh, rx, core and all resets at
                                            crossings of both FIFOs
``+test=workload +seed=1``        workload  14-symbol slot at peak rate: throughput of at
                                            least 92 M RE/s and the activity for power. In
                                            six data symbols the MAC holds fh_tready and the
                                            streams stop together when every ingress FIFO
                                            holds exactly 48 words, oldest word in entries
                                            35, 13, 47, 0, 27 and 30, until the top takes
                                            groups again: no word lost, no counter moved
================================  ========  ==================================================

The reset sweep adds ``+verilator+rand+reset+2 +verilator+seed+10`` so that
every register starts from a random value.

The bench sees only the ports, so the hold and stop points of the workload
run's six full-FIFO events are set from a probe of the partitions' FIFOs
(48 words held, write side full and idle, no overrun, at both pacings) taken
at the commit that added them. A change of the command timing can leave the
FIFOs short of full, which weakens the case without failing it, so the
probe must be taken again after such a change.

9.3 Mutants that no run can kill
--------------------------------

The mutant draws of run SF1 left the survivors in the following table. None
of them changes a port of dmp_top, or each changes it only where the
interface specification leaves the outcome open, so no run of this testbench
can fail on them. The draws are those of the sign-off command, numbered as
in its mutants report.

=======================  ===========================  =================================================
Mutant                   Change                       Why no run sees it
=======================  ===========================  =================================================
top 5, partition 102     a partition's LOSS_COUNT     Only the 65,536th unaligned event shows it. Each
                         does not stop at 65,535      event needs a group that holds a header and the
                                                      header, 16 ns of samples at the peak rate, so
                                                      the counter alone would need 1.07 ms of
                                                      simulated time (the drop run takes 0.11 ms).
top 100                  psum's sum_mismatch held     The four partitions take each command in the
                         at 0                         same cycle and answer it at the same cycles,
                                                      aligned or not, so their ps_valid and ps_kind
                                                      never differ in simulation.
top 19, partition 109    the estimate port's          A data group reads its bundle again, into the
                         last_data held at 0          buffer that the matched filter is not using.
                                                      A bundle is written only after its last DMRS
                                                      group, which never lies between two data
                                                      groups of the bundle, so the same words are
                                                      read and only the estimate macro pins change.
partition 99             a discard-to-header          The same: the first data group of a symbol
                         command taken as a group     reads again the bundle that the last group of
                         by the estimate port         the symbol before had read.
top 94                   a read that meets an         The read takes one idle slot more after the
                         estimate write starts one    write. The window of a data command opens 8
                         cycle later                  cycles after the command to hide a read held
                                                      by a write (section 11.3), and it hides one
                                                      more cycle. The corners run meets the write.
partition 96             ring data byte 5 taken in    Outside capture the byte count is 5 only in the
                         any state with byte count 5  cycle that sends byte 5, whose output register
                                                      takes the old value. Every later frame captures
                                                      or reads all four data bytes before it sends.
partition 91             the matched filter's start   The start pipe only clears a group's lost flag,
                         flag raised in every cycle   which then holds the last cycle's lost products
                         but a group's first          alone. The words of a group are lost from the
                                                      loss to its last word, because the window stops
                                                      using words at the loss, so the products that
                                                      close a lost group carry the flag themselves.
partition 7, 107         the FIFO's busy flag held    Recovery waits for no busy, no loss and no
                         at 0, and the sequencer's    loss_q, and each guard is backed by another.
                         loss_q held at 0             After a FIFO loss, loss and loss_q cover the two
                                                      cycles in which the head report is stale, and
                                                      busy covers them while the FIFO empties. After
                                                      a header inside a group, the report shows that
                                                      same header, and the partition only realigns
                                                      one cycle earlier.
top 102                  the rx reset event one       The rx reset reaches the core side through a
                         cycle late, and held         two-stage synchronizer, and the specification
                         through the reset            fixes no cycle for the loss. One more cycle only
                                                      moves the first result that carries ps_lost.
                                                      Only an aligned partition counts a loss, so the
                                                      event held through the reset counts once.
=======================  ===========================  =================================================

The test clock input of the ring clock mux in the partition survived the
same draw. It is seen only in capture, and the capture check of the pkt1 run
kills it.

dmp_psum raises sum_mismatch when the four partitions' ps_valid or ps_kind
differ, and the scheduler then treats the sum as lost, as section 6.3 of the
interface specification requires. The check guards the lockstep of section
5.1, which no specified input breaks. A partition out of step, for example
after an upset of one of its command registers, would otherwise have its
partial sums of another RE added to the others' and sent as good LLRs. With
the check the symbol is stopped, counted and flagged, and the next common
header brings the partitions back in step.

The 48-entry FIFO of release 1.5 changed the partition's draw. In RL9 the
partition's control draw left seven survivors and caught 13 of 20, below
the bar of 14. Six are the changes of the table above under new numbers
(91 the start flag, 97 ring byte 5, 101 the discard-to-header taken as a
group, 104 the LOSS_COUNT stop, 109 loss_q held at 0 and 111 last_data held
at 0). The seventh, 96, writes FIFO entry 13 whenever the write pointer is
there, written or not. The entry under the write pointer holds no word
that the read side still needs unless the FIFO is full, and a full FIFO
overflows at its stream's next word, so the mutant shows only when the
FIFO becomes exactly full with its oldest word in entry 13 and its stream
then pauses before the other partitions free it. A full FIFO's oldest entry
moves by one word a symbol (a symbol is one word more than a multiple of 48)
and by eight words a group, so in the first pass after the rx reset entry 13
can hold it only in symbol 4 or 12. The workload run's full-FIFO events
(section 9.2) include that state in symbol 4. On the sign-off command's mutated netlist the run fails with mutant
96, at beat 603 of the first packet of symbol 4, and passes without it. The
other six survivors pass it. The partition's control draw then caught 14 of
20, exactly the bar, in the release runs of the block and the revision
(RL11, RL12), so one more unreachable mutant in a later draw misses it
again.

9.4 Mutants of the derivative that no run kills
-----------------------------------------------

The derivative's partition draw of release 1.5 (RL14,
``signoff/dmp_part_c60.toml``, the derivative's RTL under DMP_C60) caught
14 of its 20 control mutants, exactly the bar, and 28 of its 30 others.
Its mutant 95 is the block's 96 (FIFO entry 13 loaded whenever the write
pointer is there), which the workload run's full-FIFO events catch at the
derivative's pacing too. Its survivors are 3 and 7 of the all draw and 91,
96, 98, 101, 104 and 109 of the control draw. By their descriptions in the
mutants report they are the kinds of change of the following table, which
was drawn on the release 1.3 RTL, under new numbers: 3 the read pending
flag, 7 the FIFO's busy flag, 91 the start flag, 96 ring byte 5, 98 the
direct feed's window_opening held at its reset value (the table's one-lane
feed at the opening of its window), 101 the discard-to-header taken as a
group, 104 the LOSS_COUNT stop and 109 loss_q. RL14's survivors were not
compared with the unmutated design cycle by cycle again.

The table's own draw, that of run DS1 on the release 1.3 RTL, caught 13 of
its 20 control mutants, below the bar of 14, and 28 of its 30 others. Run
HM1 repeated the draw on the same tests with the same counts and
survivors. Each mutant was built from DS1's mutated RTL and its top outputs
were compared, cycle by cycle, with the unmutated design in all twelve
derivative runs. Seven left every output unchanged in every cycle, and one
moved the outputs by one cycle. The survivors, the draw that each belongs to and the reasons that no run of
this testbench sees them are given in the following table.

=======================  =======  ===========================  =================================================
Mutant                   Draw     Change                       Why no run sees it
=======================  =======  ===========================  =================================================
partition 97             control  the one-lane feed takes      A data group is claimed only when its eight
                                  word 0 in the cycle its      words are in the FIFO, and the estimate buffer
                                  data window opens            is ready at least one cycle before the window
                                                               opens, so the lane takes the same words with the
                                                               same estimates one cycle early in all four
                                                               partitions. Every packet carries the same beats
                                                               one cycle earlier. No egress cycle is specified,
                                                               and only the point where a stall or an fh reset
                                                               cuts a packet moves, which the interface leaves
                                                               open.
partition 95             control  ring data byte 5 taken in    As partition 96 above, and also in the idle
                                  any state with byte count 5  cycle after a frame cut after its fourth byte,
                                                               which sends nothing.
partition 101            control  a partition's LOSS_COUNT     As partition 102 above. At the derivative's
                                  does not stop at 65,535      pacing an event needs about 36.6 ns, so the
                                                               counter alone would need about 2.4 ms of
                                                               simulated time.
partition 91, 99, 109,   control  as partition 91, 99, 109     The block's reasons hold at one lane, which
106                               and 107 above                does not change these paths.
partition 7              all      as partition 7 above         As partition 7 above.
partition 3              all      the estimate port's read     The port reads its last bundle again whenever
                                  pending flag held high       it is idle, so a new read can start up to 5
                                  when idle                    cycles late. The data window hides that unless
                                                               an estimate write takes the port in the cycles
                                                               right after the data command, and at the
                                                               derivative's pacing every write lands at least
                                                               17 cycles before the next data command.
=======================  =======  ===========================  =================================================

Partitions 3 and 7 belong to the draw of 30, so a test that caught either
would not raise the control count. Partition 3 cannot be reached by a legal
input. The write of a DMRS bundle reaches the estimate port 19 cycles after
the command of its last group. Each stream sends the last word of a group
at least 16 rx_clk cycles (36.6 core cycles) after that of the group before
it (interface specification, section 11.2), so the next group is claimed at
least that long after the last DMRS group, and a data command then follows
the DMRS command by 36 cycles at the least. The corners run brings a data
command 36 cycles after a DMRS command, and over the twelve runs no estimate
write lands within 458 cycles after a data command. These figures were taken
by probing the estimate port of partition 0 and the scheduler in the twelve
runs at HM1's commit.

A queue in the FIFO cannot shorten this, as the derivative's corners run
shows. The MAC holds fh_tready low for 230 ns from word 1,305 of symbol 1,
in the last data group of bundle 13, which waits for egress room. Groups 0
to 2 of DMRS bundle 14 queue behind it and issue 8 cycles apart once the
hold ends, with every ingress FIFO at 29 words (HM1's 32-entry FIFO, where
a hold 20 ns longer overflowed them). Groups 3 to 11 of the bundle still arrive at the
pacing, so the command of its last group, the estimate write and the next
data command come in exactly the cycles that they take without the hold
(probe at HM1's commit). A bundle has 12 groups and the FIFO holds four, so
the last group of a DMRS bundle can never wait behind a data group, and the
Gram queue of two bundles never holds it, because two last DMRS groups are
at least 12 commands apart. The hold stays in the corners run, which checks
that no word is lost and that the held beat stood for at least three
quarters of the hold, and mutant run HM2 gives the same counts and
survivors as HM1.

The mutant fails the corners run only when the stimulus breaks the pacing
rule. With the first group of bundle 15 in symbol 1 sent at one word per
rx_clk cycle, as the block's streams send, the data command comes 18 cycles
after the DMRS command, the write lands in the next cycle and the run
reports a wrong beat for UE 0x38. With seven of those words at that rate
the data command comes 20 cycles after the DMRS command, the write lands
the cycle before it, and the run passes. The egress hold of the corners run
is the test added for partition 3.

Of the seven control survivors, partition 101 needs 2.4 ms of simulated
time, and the other six change no outcome that the interface specification
fixes at any legal input. Ten further seeds (21 to 30) of seven runs
(reset_rx, reset_sweep, drop, skew48, reset_fh_ring, stall and mixed) were
run against partitions 91, 95, 97, 99, 106 and 109, and all 420 runs passed.
After these three attempts, the read-meets-write case, the queue behind an
egress hold and the seed search, the control count stayed at 13 of 20 in
release 1.3. Release 1.5's draw reaches 14 with the full-FIFO case of the
workload run (RL14).

10 Targets
==========

The targets and the share that the plan allots are given in the following
table.

=======================  =====================================  =====================
Target                   Limit                                  Plan
=======================  =====================================  =====================
Setup                    SS 0.63 V 100 C, 5% OCV, both modes,   within 5% of the
                         flat                                   period at placement
Hold                     SS, TT, FF, both modes, flat
Hold-fix cell area       8% per partition, 10% at the top       4% and 6%
SLVT                     at most 32% of cells
Core insertion delay     at most 595 ps                         400 ps
Core skew                80 ps per level, 100 ps flat           40 ps, 60 ps
Static IR drop           3% per rail                            1% partition, 2% top
Latency                  40 core cycles                         24
Throughput               92 M RE/s                              114 on the workload
=======================  =====================================  =====================

11 Measured sizes
=================

11.1 Cell counts and lanes
--------------------------

The partition's cell count at synthesis is given for each lane count in the
following table (run P1, on the RTL of that run). Two lanes come nearest the
planned 24,000 cells, so MF_LANES is 2. On the RTL of run P3 the partition
had 23,902 cells and 7,001 registers. With the 48-entry ingress FIFO of
release 1.5 and its synthesis settings (section 11.2) it has 25,047 cells
and 8,052 registers.

==========  ======
MF_LANES    Cells
==========  ======
1           21,054
2           24,153
3           27,490
==========  ======

The top synthesized to 28,855 cells and 7,476 registers (run T10), and
synthesizes to 28,925 cells in release 1.5, against
the 18,000 of the plan. The plan left out the 16-entry allocation table with
its record queues (about 2,200 registers in dmp_sched), the input queues of
the equalizer and the weight calculation, and the logic of the two
asynchronous FIFOs. No function was added or removed to approach the plan,
so the planned size of the top is corrected to 30,000 cells, and that of the
whole block to 126,000.

11.2 Outlines
-------------

The RTL was frozen with the outlines below. The partition's core was sized
from its synthesized cell area, grown for scan flops, at 58% utilization,
and is fixed in the Makefile (PART_CORE), so a later netlist keeps the
outline. The top is derived from the partition's outline, the macros and
the channels, as section 7.2 gives. Taps and timing repair brought the
partition to 59.9% after placement, and the clock trees and hold cells to
63.4% after routing.

The 48-entry ingress FIFO of release 1.5 adds 428.6 um2 of cells, which
brought the scan netlist to 64.5% of the same core. The partitions are
therefore synthesized with the library's small drives (the xp and x1p
cells, which the stock platform bars, except the weakest xp33 cells and
the delay cells) and with clock gates on the enables of register groups,
which replace 1,114 enable multiplexers with 86 gates. Each gate's test
enable joins scan_en at the scan swap. The scan netlist then fills 58.7% of
the core, 61.8% after placement and 66.5% after routing (RL15). Run UT1
gives the attempts and their figures. The top keeps the stock cells and no
inferred gates.

The outlines are given in the following table.

==========  ==================  ================  ===========  ================
Level       Core (um)           Die (um)          Die (um2)    Utilization
==========  ==================  ================  ===========  ================
dmp_part    111.456 x 69.12     113.616 x 71.28   8,098.5      58.0% (R5), 58.7%
                                                               in release 1.5
dmp_top     518.2 x 257.6       520.45 x 259.74   135,182      not applicable
==========  ==================  ================  ===========  ================

11.3 Latency
------------

The latency from an RE's last antenna word at a partition's FIFO output to
its LLRs at the packetizer input was measured in the top RTL with the short
case (``make check-latency``): 29 cycles for the first RE of a group and 33
for the second, against 40. The partition takes 15 cycles of it, against the
plan's 8, because every command's window opens 8 cycles after it arrives so
that the estimate read is always hidden. The equalizer and the LLR unit
work one component per cycle, four cycles per RE, so the second RE of a
group waits behind the first.

12 Changes after freeze
=======================

The RTL has been changed three times since the freeze of section 11.2. The
changes are given in the following table.

================  ====================================================  ==================
Unit              Change                                                Reason
================  ====================================================  ==================
dmp_sched         A lost result that returns after its symbol's last    drop run
                  command, or after the next symbol has started,        (``+test=drop``)
                  increments LOSS_COUNT and sets STATUS.loss once for   failed on a loss in
                  its symbol, as section 6.3 of the interface           the last group of
                  specification requires. A flag for each epoch keeps   symbol 3
                  the count to one per symbol.
dmp_pktz          Header bit 38 carries the stage-A flag                revision 1.1 of the
                  (``a_flag = tag_lost | ~tag_dmrs_done``) of the RE    interface
                  that starts the packet.                               specification
dmp_top_regs      ID reads 444D5032.                                    revision 1.1 of the
                                                                        interface
                                                                        specification
dmp_ingress_fifo  48 entries in place of 32, with pointers of a lap     a pause of 9 rx_clk
                  bit over an index of 0 to 47 that cross as the Gray   cycles after a start
                  code of the state plus 16 (section 5.2)               skew of 7 lost the
                                                                        symbol (section 5.1
                                                                        of the interface
                                                                        specification)
dmp_sched         An overlap is counted in REJECT_COUNT whether or not  a late, overlapping
                  the descriptor is late, and only a late descriptor    descriptor was
                  that breaks no rule in LATE_COUNT.                    counted as late
dmp_desc_in and   desc_ready and fh_tvalid clear asynchronously from    each took a transfer
dmp_egress_fifo   their synchronized reset.                             at the first edge
                                                                        after its reset
                                                                        asserted
================  ====================================================  ==================

The first change is in the top's sequencer alone, so the partition's netlist
and layout are unchanged by it. The reference model does not model the loss counters and
is unchanged.

The second change made release 1.1. It was made at the top only, in metal,
on the spare cells of release 1.0, because the stage-A flag was already held
in a register and no register had to be added. The reference model writes
the header flag in the same step as fh_tuser, and the committed cases are
unchanged by it, because clean streams never flag a packet.

The third change makes release 1.5. It adds registers to the partition and
changes both levels, so every design is synthesized and laid out anew from
``rtl/``, on its frozen outline and with its pins. The 1.0 sources of the
two files that 1.1 changed stay in ``rtl/base``, and the metal-only patch
of 1.1 in ``flow/top_eco.tcl``, outside the build; they run at commit
6d59adf. The reference model holds no FIFO, counter or reset behaviour, and
is unchanged.

13 The 60 MHz-carrier derivative
================================

Release 1.3 adds a derivative of the block for radio units whose carrier is
60 MHz wide at 30 kHz subcarrier spacing (162 PRBs, 81 two-PRB bundles). It
is the block's design with one matched-filter lane per partition and a
162-PRB carrier, on outlines of its own, with core_clk at 1.125 GHz. Its
levels are ``dmp_part_c60`` and ``dmp_top_c60``, built by
``make DERIVATIVE=c60`` into folders of their own. The modules stay
``dmp_part`` and ``dmp_top``, and the modes, clocks, ports, pin edges,
instance names and the 15 macros are the block's. Every target of section 10
holds, except the throughput floor, which is taken from the narrower
carrier. The derivative's ingress pacing and descriptor rules are given in
the interface specification, section 11.

13.1 Parameters
---------------

The carrier width is the parameter CARRIER_PRB, in PRBs. It and MF_LANES
take their defaults in dmp_top and dmp_part from one design define,
``DMP_C60``, as given in the following table.

===========  ============  ==========  ==========================================
Parameter    Block, grade  Derivative  Used by
===========  ============  ==========  ==========================================
CARRIER_PRB  273           162         descriptor bounds and odd-count rule
                                       (dmp_desc_in), short bundle
                                       (dmp_dmrs_est), last bundle (dmp_sched)
MF_LANES     2             1           lanes (dmp_mf), data command spacing
                                       (dmp_sched), stage buffer (dmp_go_seq)
===========  ============  ==========  ==========================================

Only dmp_top and dmp_part test the define. Every other module takes
CARRIER_PRB and MF_LANES as parameters passed down from its level, and the
top instantiates its partitions with no override, so the top and its
partitions always elaborate with the same values. The derivative's design
files, its synthesis and its latency check set the define. Without it the
block elaborates as the block's own design.

Under MF_LANES = 1 only, the lane reads each word of a data group from the
FIFO head as it takes it, and the sequencer's stage buffer (8 x 65 flops) is
left out. Section 13.4 gives the reason. With two or three lanes the
sequencer is unchanged.

13.2 Rates
----------

The derivative's rates are derived in the following table. Rates are for one
partition unless the table says otherwise.

==============================  =======================================  ====================
Quantity                        Derivation                               Value
==============================  =======================================  ====================
Air rate, whole carrier         1,944 subcarriers x 28,000 symbols/s     54.4 M RE/s
Ingress peak                    491.52 MHz / 2 x 2 RE per word           491.5 M RE-ant/s
Group arrival at peak           8 words / 245.76 MHz                     32.6 ns, 36.6 cycles
Data command spacing            ceil(32 / MF_LANES) cycles               32 cycles (1 lane)
Matched filter                  MF_LANES / 2 RE-ant per cycle            562.5 M RE-ant/s
Ingress bound, whole block      491.5 M / 8 antennas                     61.4 M RE/s
Workload figure                 13/14 x 61.4 M RE/s                      57.0 M RE/s
==============================  =======================================  ====================

A data command takes 32 cycles against 36.6 cycles of group arrival, so one
lane keeps up with the derivative's ingress peak with 12% to spare, as two
lanes do with the block's. DMRS, skip and header commands still take 8
cycles.

The derivative's workload run is the block's on the 162-PRB carrier. It
drives one 14-symbol slot with one full-carrier, two-layer, 256QAM
allocation, DMRS on symbol 0, at the derivative's peak pacing on all four
ports with no gap between symbols. The workload figure in the table allows
for the DMRS symbol, which carries no LLRs. The floor is 54.5 M RE/s, the
carrier's air rate rounded up.

13.3 Ingress FIFO depth
-----------------------

In the block the sequencer pops a data group's eight words in eight cycles
into its stage buffer. The derivative's lane takes each word from the FIFO
head as it uses it, one every 4 cycles, so the words of a data group stay
longer in the FIFO. The lag of 24 words between streams holds as in the
block. The depth budget of the 48-entry FIFO is derived again for this
residence and the derivative's pacing in the following table. At one word
every second rx_clk cycle, the 8-cycle start skew is 4 words.

==========================================================  =====
Term                                                        Words
==========================================================  =====
Lag between streams (4-word start skew, 20-word stall)      24
One group, claimed once it is complete in every partition   8
Pointer crossing, go loop and command window to word 0      4
Write-side view of the read pointer                         2
Residence of a claimed group's words                        0
Spare for back-pressure                                     10
Total                                                       48
==========================================================  =====

A claimed group adds no words, because the lane takes a word every 4 cycles
while a paced stream writes one every 4.6 cycles. The FIFO is therefore
fullest just before word 0 of a group is taken, and the longer residence
costs no depth.

Each further 2 rx_clk cycles of lag adds one word, so the spare holds 20
more rx_clk cycles. A larger lag overflows the FIFO. The overflow is
flagged, the symbol is stopped and the next symbol is processed in full, as
in the block. RV1 found the derivative's FIFOs fullest at 36 words with the
24-word lag. The derivative's skew run keeps 8 cycles (skew8), and its
overflow run takes 80 cycles (skew80) in place of the block's 40.
13.4 Latency
------------

With the stage buffer, one lane would take word 7 of a data group 14 cycles
after the sequencer popped it. Both REs of the group would then reach the
packetizer 16 cycles later than with two lanes, at 45 and 49 cycles against
the limit of 40. No order of the 32 products helps, because both REs need
word 7. The lane therefore reads each word from the FIFO head as it takes it
(section 13.1). The latency, counted as in section 5.3 from word 7 leaving
the FIFO, is planned at about 28 cycles.

The latency measured by the project's latency check on the derivative's RTL
is given below. The check fails when the partitions' lane count differs from
the top's.

=====================================  ==========  =======  ====  =======
Build                                  Worst       Typical  Best  REs
=====================================  ==========  =======  ====  =======
Derivative, DMP_C60, its short case    27 cycles   23       23    5,832
Block, its short case (section 5.3)    33 cycles   29       \-    9,828
=====================================  ==========  =======  ====  =======

The derivative's figures are those of ``make DERIVATIVE=c60 check-latency``
in run DS1, which paces the case's words at one every second rx_clk cycle.
The check reads the lane count and carrier width of the top and of each
partition before it starts, and fails if they differ
(``make check-latency-lanes-demo`` gives the top the other lane count).

The time from a word's arrival at the FIFO input to its LLRs is the same as
with the stage buffer, because the samples now wait in the FIFO instead of
in the stage buffer. The shorter latency comes from words that leave the
FIFO later, not from LLRs that are ready sooner.

13.5 Outlines
-------------

The derivative's RTL is frozen once the stage buffer is left out and both
levels have been synthesized, and its outlines are fixed then. They are
derived as the block's (sections 7 and 11.2), from the derivative's own
netlists.

The partition's core is sized from its own scan-swapped cell area at 58%
utilization, within 1 point, at the block's core aspect of 0.62 (height over
width). The plan puts it at about 106 x 66 um of core.

The top is a rectangle of about 2:1, planned at about 497 x 249 um. The four
partitions stand in a row along its north edge, with channels of at most
12 um between them. Each partition's three estimate macros (16.72 um wide
each) stand in a row south of it, and the weight macros stand beside
dmp_mmse in the south strip. The pins are on the block's edges, with
core_clk at the south-west corner. The top routes signals on M1 to M7 and
the partitions on M1 to M6, and M8 and M9 carry power. The core_clk trunk of
section 8 keeps its plan at the new sizes, so partition 3 is still the
farthest from the clock pin.

The outlines are given in the following table. Both dies, in um and um2,
are the derivative's die-area goals in the limits of its two levels.

=========================  ==========================  ==========================
Figure                     dmp_part_c60                dmp_top_c60
=========================  ==========================  ==========================
Synthesized cells          19,737, one lane            28,736
Scan-swapped cell area     3,776.7 um2 (3,324.1 of     \-
                           cells, 452.6 of scan
                           growth)
Core                       102.168 x 63.72 um,         \-
                           6,510.1 um2 (236 rows x
                           1,892 sites), 58.0%; 60.1%
                           in release 1.5 (RL16),
                           a miss
Die                        104.328 x 65.88 um,         483.30 x 241.38 um,
                           6,873.1 um2                 116,659.0 um2
Plan                       about 106 x 66 um of core   about 497 x 249 um
=========================  ==========================  ==========================

The cells and areas are those of DS1, the first whole sign-off run, whose
layouts equal the first full pass (DP1 and DT1). The partition came out 4%
below the plan's 20,500 cells, so both dies are smaller than planned. The
top's die follows from the partition's: four partitions, three 10 um
channels and two 18 um edge strips give 483.30 um, and the height is half
of that. The planned sizes in the limits (42,000 and 36,000 cells) stay,
since both levels lie well below them.

The FIFO of release 1.5 grows the partition by as much as the block's, and
with one lane the partition has less logic for the synthesis settings of
section 11.2 to shrink. Its scan netlist fills 60.1% of the frozen core and
63.6% after placement (RL16), which misses 58% within 1 and 5 points. Run
UT1 gives the attempts, and the item is listed as pending.

13.6 Targets
------------

The derivative's targets and the share that the plan allots are given in
the following table.

====================  ============================================  ====================
Target                Limit                                         Plan
====================  ============================================  ====================
Core clock, func      0.889 ns, setup uncertainty 26.7 ps, hold
                      10 ps
Other clocks, ports   as the block, scan shift and the top's port
                      budgets included
Setup                 SS 0.63 V 100 C, 5% OCV, both modes, flat     within 5% of the
                                                                    period at placement
Hold                  SS, TT, FF, both modes, flat
Hold-fix cell area    8% per partition, 10% at the top
SLVT                  at most 32% of cells at each level
Core insertion delay  at most 595 ps                                400 ps
Core skew             80 ps per level, 100 ps flat                  40 ps, 60 ps
Static IR drop        3% per rail                                   1% partition, 2% top
Latency               40 core cycles                                about 28
Throughput            54.5 M RE/s                                   57.0 on the workload
Utilization           partition 58% within 1 point at its own
                      outline
Cells                 planned size in the limits, 42,000 per        about 20,500 and
                      partition and 36,000 at the top               29,000
====================  ============================================  ====================

The partition's plan of about 20,500 cells is one lane without the stage
buffer. At one lane with the buffer it synthesized to 21,054 cells (run P1,
section 11.1). The partition's port budgets are set again for the smaller
top in the partition budget note.

13.7 Test
---------

The testbench runs the derivative from the same sources, with DMP_C60 set
by the derivative's design file. Its cases (``tests/cases/c60``) are
generated by the reference model with the carrier width as a parameter, and
each of the twelve runs of section 9.2 has a counterpart on the 162-PRB
carrier at the derivative's pacing (``tb/runs_c60.txt``). The skew and
overflow runs take their skews from the depth table of section 13.3, so the
overflow run is skew80. The workload run's six full-FIFO events use the
block's symbols and groups, since a derivative symbol is also one word more
than a multiple of 48, and the probe found every FIFO exactly full at both
pacings. A descriptor past PRB 161 and one with an odd PRB count are each
rejected and counted. The block's twelve runs keep what they drive and
check. At the derivative's pacing no legal
input makes an estimate read meet a write, so its corners run has no
counterpart of that part of the block's (section 9.4). It holds the egress
instead, for 230 ns in the last data group of bundle 13 of symbol 1, so that
three DMRS groups queue behind it, and it checks that no word is lost.

13.8 Hand-off views
-------------------

The derivative's cells keep the block's module names, while its LEF differs
from the block's. Its hand-off views therefore carry the level name
(dmp_part_c60 or dmp_top_c60) in their file names and headers, so that they
cannot be mistaken for the block's. Both partitions' cells are named
dmp_part, so one library holds only one of the two, as the integration notes
say in section 14.

14 The low-power revision
=========================

Release 1.4 adds a low-power revision of the 1.125 GHz block. It has the
block's function (the release 1.1 RTL), modules, clocks, modes, ports,
outlines, pins and pin order, macro places, power grid and bump sites, so it
replaces the block in place. Its levels are ``dmp_part_lp`` and
``dmp_top_lp``, built by ``make REVISION=lp`` into folders of their own. Its
RTL changes sit behind one design define, ``DMP_LP``, which the revision's
design files set for both levels. Without it the block, the grade and the
derivative elaborate as before. The partition has no change of its own: it
is the block's synthesized netlist on the block's outline, and its final DEF
is the block's. The top is synthesized from rtl/ under the define.

14.1 Where the block's power goes
---------------------------------

Run LB1 measured the block as released (the RL5 layouts) with the sign-off
command's power check alone, on the workload at TT. The top's run had no
partition report, so its figure leaves out the four partitions, which are
added from the partition's run in the last column. The following table gives
the figures in mW.

========================  ==============  ============================  ============
Group                     dmp_part        dmp_top, without partitions   dmp_top
========================  ==============  ============================  ============
Clock network             1.755           3.111
Sequential                3.522           2.044
Combinational             2.983           1.821
Macros                    0               69.254
Leakage (in the above)    0.015           1.988
Total                     8.259           76.229                        109.27
========================  ==============  ============================  ============

Of the macros' 69.25 mW, 45.40 mW is their clock pins' internal power
(36.31 mW for the twelve estimate macros, 9.09 mW for the three weight
macros), which the memory views charge on each clock edge whatever ce_in
is. 21.90 mW is the figure that the sign-off configuration adds to each
macro instance, and 1.93 mW is their leakage. The top's own cells draw
6.98 mW, of which the clock network takes 3.11 mW. Within a partition, the
matched filter draws 3.82 mW, the DMRS estimator 1.05 mW (0.97 mW of it in
its registers) and the ingress FIFO 0.78 mW. Leakage is 0.18% of the
partition's power and 0.78% of the top's own cells' power.
The sums by unit are in the run record, with the idle power of the top.

14.2 Means and planned figures
------------------------------

The means are taken in order of size, each from the breakdown of LB1. The
planned figure of each is given in the following table, at TT on the
workload.

========================  =========================  =================================
Means                     Share in LB1               Planned figure
========================  =========================  =================================
Macro clock gates         45.40 mW of macro clock    about 1.3 mW left: an estimate
                          pins                       macro is enabled about once in
                                                     219 cycles (0.17 mW for twelve),
                                                     a weight macro at most once in
                                                     8 on average (1.14 mW for
                                                     three); the top near 65 mW
Logic of the top          2.04 mW sequential, of     0.78 mW in eight register
                          which u_sched 0.45,        groups clocked with nothing to
                          u_pktz 0.38, u_eq 0.37     load, about 1.1 mW with their
                                                     clock tree
Logic of the partition    u_dmrs 0.97 mW in          kept only below 8.26 mW with 14
                          registers                  of 20 control mutants caught
Leakage                   0.015 mW partition,        no Vt swap, being far below a
                          0.055 mW top cells         few percent of either level
Hold repair               2 ps routed margin         an ECO stage on sign-off's
                                                     parasitics for what sign-off
                                                     still finds below it
========================  =========================  =================================

The macro figures rest on the typical-only memory views and are estimates:
a compiled memory draws little clock power while it is not enabled, so real
views will keep only part of the saving. The standard-cell figures are
measured.

14.3 Macro clock gates
----------------------

Each of the 15 macros takes its clock through a clock gate of its own
(``u_est_gate{p}_{k}``, ``u_wgt_gate{k}``), enabled by that macro's ce:
est_ce of its partition for an estimate macro, weight_ce for each weight
macro. Each enable is a register output or an OR of two (est_ce,
weight_rd_ce, weight_wr_req), and read data is sampled only in the cycle
after its enable, so every access keeps its own clock edge, back-to-back
accesses included, and the function is unchanged. In shift the gates are
held open by scan_en, as every other clock gate of the design. Each gate
stands beside its macro's clock pin, outside the halo, on the ungated tap of
the top's tree, so that the tree is balanced through it and the insertion
and skew targets of section 10 include it. The enables are clock-gating
checks against each gate's own clock pin, timed at SS for setup and at FF
for hold, and shown in the flat timing report. The estimate read still
launches at the macro's clock pin and stays one cycle, and the macros' 50 ps
input hold is met as in the block.

14.4 Targets
------------

The revision keeps every target of section 10 and adds the power goals of
its limits: at most 8.26 mW for the partition and 75.0 mW for the top,
partitions and macros included, on the workload at TT. The partition of
release 1.5 draws 6.009 mW and the top 54.32 mW (RL17). The idle power of the
top (clocks running, resets released, registers written, no samples or
descriptors) is measured for the block and the revision by the project's
own idle bench, since the sign-off command reports only the workload.
