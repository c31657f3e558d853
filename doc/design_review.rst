.. ============================================================================
.. design_review.rst
.. Review findings against the plan and their cover
.. ============================================================================

===========================
Offshore-DMP design review
===========================

1 Findings
==========

The plan was reviewed by working concrete cases through it: area and pin
counts, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Each finding that held is listed in the
following table with its failing case, its severity, the fix or the reason
for none, and the test or run that covers it. Runs named ``+test=NAME`` are
runs of the top-level testbench. Rows F1 and F2 were found in the runs after
layout rather than in a review of the plan. Rows E1 to E5 come from the
review of the plan for release 1.1, a metal-only functional change at the top,
rows S1 to S5 from that for release 1.2, the 1.25 GHz grade, rows D1 to
D4 from that for release 1.3, the 60 MHz-carrier derivative, rows L1
to L5 from that for release 1.4, the low-power revision, and rows M1 to M9
from that for release 1.5, the repairs, of which M9 was found in a sign-off
run.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Cover
   * - R1
     - Partition 0 starts a symbol 16 rx_clk cycles after partition 3. Partition 3
       then holds a full FIFO when partition 0 holds two groups, and the go loop
       and the late read pointer drop 3 to 6 words per group.
     - serious
     - Streams start within 8 rx_clk cycles and lag one another by at most 24
       words, smp_ready is raised at one unclaimed group, and the 48-word
       depth covers 24 + 8 + 6 + 3 words with 7 spare (specification 5.2).
     - ``+test=skew8`` with its 24-word pause (no loss), ``+test=skew40``
       (overflow flagged, next symbol exact)
   * - R2
     - With a two-group ready threshold the last group of a symbol (subcarriers
       3,274 and 3,275) waits for the next symbol, and the last packet gets no
       tlast.
     - serious
     - smp_ready at one complete unclaimed group, commands in flight counted.
     - ``+test=workload`` (last group and final tlast), ``+test=mixed`` (symbol
       followed by a long gap)
   * - R3
     - Users on PRBs 0 to 4 and 5 to 14 share bundle 2, so its estimate, Gram
       terms and weights mix two channels.
     - serious
     - Allocations start and end on bundle boundaries, others are rejected and
       counted, and the estimator divides by the pilots present.
     - ``+test=mixed`` (odd-PRB descriptor rejected, allocation ending at PRB 272
       equal to the model)
   * - R4
     - One 273-PRB user at 256QAM and two layers is 26,208 bytes in one frame,
       far above a jumbo frame.
     - serious
     - Packets of at most PKT_PRB PRBs (default 64), each with its own header.
     - ``+test=workload`` (five packets per symbol), ``+test=pkt1``
   * - R5
     - After a TDD gap the stream resumes at another slot and symbol than the
       top expects, so every command of that symbol is wrong.
     - serious
     - Each symbol starts with a header word, and the top starts a symbol only
       on four equal headers.
     - ``+test=mixed`` (slot gap, symbol without allocation)
   * - R6
     - One lost ingress word breaks lockstep for good and is never flagged.
     - serious
     - A partition that overflows or is reset discards its FIFO, reports itself
       unaligned, and the top stops the symbol, flags its packets, counts the
       event and resumes at the next common header.
     - ``+test=resets`` (rx reset alone), ``+test=stall``, ``+test=skew40``
   * - R7
     - A core reset with fh_tready low drops fh_tvalid mid-handshake and never
       sends tlast, and an fh reset leaves the packetizer mid-packet.
     - serious
     - The frame is the unit of reset: the fronthaul side completes the beat and
       closes the frame, and an fh reset abandons the packet and stops the
       symbol.
     - ``+test=resets`` (core and fh reset mid-frame with fh_tready low)
   * - R8
     - The DMRS symbol carries no LLRs, so a short workload reads below the
       92 M RE/s floor.
     - serious
     - The workload is one whole 14-symbol slot, expected 114.
     - ``+test=workload``, goal bench_mre_per_s
   * - R9
     - The cell limits are twice the planned sizes, so a netlist 1.5 times the
       plan passes the size check.
     - serious, not changed
     - The ceiling is set wide on purpose because synthesis settings move the
       count by half. The planned sizes stand in the specification and the
       synthesis report is held to them.
     - first synthesis of each level, runs/
   * - R10
     - 3% of 2.0345 ns is 0.061035 ns, and the limits held 0.0610.
     - minor
     - 0.0611 in both limits files.
     - signoff sdc check
   * - R11
     - Macros 40 ps ahead of flops that spread over 40 ps give 60 to 80 ps of
       skew at the top.
     - minor
     - Macro clock pins balanced with the flops, inputs take hold buffers, a
       lead of at most 20 ps only if that passes 3% of the top's area.
     - top clock report (``make top-clocks``) with SRAM arrivals beside the
       flops', T12: SRAMs' mean 2.4 ps behind the flops' mean at SS,
       top-level spread 33.0 ps, macro inputs 0.58% of the cell area
   * - S1
     - A DMRS symbol stopped at bundle 60 leaves bundles 60 to 136 with stale
       estimates and weights, and the data packets that use them leave
       unflagged.
     - serious
     - Each allocation has a DMRS-complete bit, set only when its DMRS symbol
       ended without a stop. Every packet sent while it is clear is flagged.
     - ``+test=resets`` (rx reset during the DMRS symbol)
   * - S2
     - The packet that is open when a symbol is stopped is neither closed nor
       flagged, or is completed by the next symbol's LLRs.
     - serious
     - The packetizer ends the open packet with a closing beat (tlast and tuser
       set) and drops every later LLR of that symbol.
     - ``+test=skew40``, ``+test=stall``
   * - S3
     - Partitions that hold different headers at their heads wait for each
       other for good, since discarding stops at a header already at the head.
     - serious
     - An overflow discards the whole FIFO, a header at its head included, and
       the partition resumes with the first header written afterwards.
     - ``+test=resets`` (rx reset across a header)
   * - S4
     - The desc_ready output seemed to lose its 400 ps budget to the 400 ps
       insertion delay.
     - none
     - Port budgets count from the mean clock arrival at the registers, so the
       insertion delay cancels. desc_ready comes straight from a register.
     - placed timing report of the port, and the full sign-off after the tree
   * - S5
     - No core reset length covers an egress close that waits for fh_tready,
       so beats can be written over.
     - serious
     - The core side of the egress FIFO reports no room until the fronthaul side
       acknowledges its close through a synchronizer.
     - ``+test=resets`` (core reset with fh_tready held low), egress FIFO unit
       test
   * - F1
     - A result lost in the last group of a symbol returns after the top's
       sequencer has ended the symbol on that group's command. The packets
       are flagged, but LOSS_COUNT and STATUS.loss are not set, against
       section 6.3 of the interface specification.
     - minor
     - Fixed at the commit "Count a loss that returns after a symbol's last
       command". The sequencer counts such a loss once for its symbol
       (block specification, section 12), and T12 contains the change.
     - ``+test=drop`` (loss in the last group of symbol 3)
   * - F2
     - Hold-fix cells take 8.85% of the top's standard-cell area in T10,
       against the plan's 6% and the 10% limit. The share rose from 7.13% in
       T9 with no change to the top's hold repair.
     - minor
     - The router's hold repair padded endpoints that already met its margin
       (T11). Repair now cures only the misses, and holds the inputs timed
       from a reference register to a further 15 ps. The share is 4.83% in
       T12.
     - ``make check-cells`` on T12, runs T11 and T12
   * - E1
     - A header bit for the DMRS state alone needs a new register, and a spare
       flip-flop has no scan input, so it would be a functional flop on no
       chain.
     - serious
     - Header bit [38] carries the stage-A flag itself, which the packetizer
       already holds as it places the header. No register is added, so the
       clock trees and scan chains of 1.0 hold.
     - ``+test=pkt1`` (lost first group) and ``+test=reset_rx`` (stopped DMRS
       symbol), which fail if no header is expected flagged; scan shift on
       the patched top (``make checks``, E1 run)
   * - E2
     - Copying resynthesized cones onto spares cannot fit a cluster, and gate
       names differ between two syntheses.
     - serious
     - The patch is four gates on seven named 1.0 nets at the D inputs of
       u_pktz.stock[38] and u_ring_node.resp_rdata[1:0]. The term that sets
       bit 38 keeps the core reset and the egress-reset clear.
     - sign-off equivalence and RTL checks against the 1.1 RTL (E1 run), and
       the sign-off gatesim check of the bench on the patched netlist (RL2)
   * - E3
     - The base cannot be identified by GDS sums, which carry the write time.
     - serious
     - The base is identified by the MD5 sums of both final DEFs, rebuilt at
       the release run's thread counts. The GDS is compared by a layout XOR.
     - release run record (runs/RL2.rst)
   * - E4
     - The cell report counts every ``spare_*`` instance as a spare, and
       renaming a used spare reads as a removed cell in the frozen check.
     - serious
     - Used spares keep their names and places. The cell report takes the
       ECO's list of used spares and counts them as logic.
     - ``make check-cells`` on the patched top, ``make check-cells-demo``
       (a list that names a clock gate)
   * - E5
     - Both levels synthesize from one RTL folder, and the partition's
       testbench reads the top's RTL.
     - minor
     - Until release 1.4 the base of both levels built from rtl/base, the 1.0
       sources of the two changed files. Release 1.5 lays both levels out
       anew from rtl/, and the partition's sign-off bench runs the current
       top.
     - partition's final DEF sum against RL1's (runs/RL2.rst), up to 1.4
   * - S1
     - est_rdata has 776 ps at 0.800 ns, of which the macro's clock-to-output
       takes 240 ps and the top about 655 ps in all. The partition's input
       register was padded for hold, because est_rdata had a minimum input
       delay of 0, and the pad took most of its share.
     - serious
     - The grade gives est_rdata a minimum input delay of 180 ps in func and
       shift, below the macros' early clock-to-output of 196 ps, so hold
       repair leaves the register unpadded. The port buffers that setup
       repair then took out are put back.
     - partition's hold-fix cells on est_rdata: 474 in RL2, 0 in G8; flat
       boundary hold of the estimate read at FF +64.4 ps (G8); the release
       runs RL4 and RL6
   * - S2
     - The grade's constraints kept the block's 889 ps bounds on the resets
       and crossings.
     - serious
     - The grade's SDC derives every bound that follows core_clk from its
       800 ps period, and bounds scan inputs into the rx and ring trees at
       the 5 ns shift period. The top also bounds the resets at the
       partitions' pins, whose views hide the partitions' insertion.
     - sign-off's sdc, crossings and exceptions checks in RL4 and RL6; flat reset
       paths +108 ps at SS (G6); crossing bounds in runs/RL4.rst
   * - S3
     - skew16 might stop overflowing at a faster core clock, with the
       testbench locked.
     - checked
     - The twelve runs pass on the 1.1 RTL at +period_ns=0.800.
     - sign-off's bench check of the grade (RL4, RL6), workload 114.08 M RE/s
   * - S4
     - A 58% band within 1 point fails a smaller netlist and limits a
       re-synthesis.
     - serious
     - Utilization is a ceiling of 59% at the outline. The grade places the
       block's netlist, so it reads 58.0% at scan swap, and no path class
       needed re-synthesis.
     - cell report at scan swap and final (G8, RL4, RL6)
   * - S5
     - An integrator who keeps the block's SDC times the grade at 889 ps.
     - serious
     - The LEF is the view that stays. The GDS, netlist, Liberty, SPEF and
       SDC of each mode are swapped, as the views' manifest and the
       integration notes say.
     - ``make dropin-check`` (LEF equal, G8, RL4 and RL6), the grade's
       hand-off SDC at 0.800 ns (RL4, RL6)
   * - D1
     - With one lane the sequencer still pops a data group's eight words in
       eight cycles into its stage buffer, and the lane takes a word every 4
       cycles, so word 7 waits 14 cycles. Both REs of the group reach the
       packetizer at 45 and 49 cycles against the limit of 40, and no order
       of the 32 products helps, because both need word 7.
     - serious
     - Under MF_LANES = 1 only, the lane reads each word from the FIFO head
       as it takes it, and the stage buffer is left out (planned latency
       about 28 cycles). The FIFO depth table is derived again for the longer
       residence, and the overflow run's skew is chosen from it. The time
       from a word's arrival to its LLRs is stated as unchanged
       (specification 13.3 and 13.4).
     - latency check on the derivative's RTL, the derivative's skew and
       overflow runs

       DS1: 27 cycles worst on the derivative's RTL; skew8 and skew48 pass in
       the derivative's bench (DS1)
   * - D2
     - dmp_top instantiates its partitions with no override, and the
       sign-off testbench may not override parameters. With one lane and
       162 PRBs set at the top alone, the partitions keep two lanes, their
       partial sums are the same, all twelve runs pass, and the latency
       check reads 33 cycles while the partition that is built has 49.
     - serious
     - One design define, DMP_C60, sets the defaults of both dmp_top and
       dmp_part. The derivative's design files, synthesis and latency check
       set it, and without it the block elaborates as released. The latency
       check fails when the partitions' lane count differs from the top's
       (specification 13.1).
     - latency check seen to fail on a mismatched build, and the block's
       synthesized netlists with the MD5 sums of RL5

       check-latency-lanes-demo fails as it must (block and derivative); RC1:
       the block's three netlists equal RL5's
   * - D3
     - The partition's planned size of 42,000 cells fails the size check only
       above 63,000, so a partition built with two lanes by mistake (24,153
       cells) would get its own outline and pass size, utilization,
       throughput and latency.
     - minor
     - The key is a planned size at twice the estimate, as for the block,
       and the partition's cell report shows its lane count.
     - partition's cell report at synthesis, showing one lane

       DS1: the cell report gives one lane at scan_swap and final, and
       check-cells-lanes-demo fails on two
   * - D4
     - Outlines are fixed at RTL freeze, and the D1 change alters the
       partition's RTL after its first synthesis, so an outline fixed at the
       first full pass would rest on the wrong netlist.
     - minor
     - The derivative's RTL is frozen after the D1 change and the first
       synthesis of both levels. Its outlines are fixed then, recorded in
       the specification with both dies, and join both levels' limits as
       die-area goals.
     - outlines in the specification (section 13.5), sign-off's goals check
       once the goals are locked

       DS1: outlines in specification 13.5 (dies 6,873.1 um2 and
       116,659.0 um2); RL7: the locked goals pass at both levels
   * - L1
     - The partition's power goal of 8.26 mW is 0.01% above the block's
       8.2592 mW, so a partition rebuilt for any reason, such as a new est_ce
       output budget or a Vt swap, can fail on its own noise, and the top
       then fails its levels check.
     - serious
     - The gating checks are timed against the unchanged est_ce budget, and
       the revision's partition is the block's netlist on the block's
       settings, rebuilt to RL5's final DEF. A partition change is kept only
       if it lowers the power clearly below the goal.
     - the partition's final DEF against RL5's sum, its sign-off power

       LP1: final DEF 302a8295 (RL5's), 8.2592 mW; estimate enables keep
       446.9 ps of setup at SS against the unchanged budget
   * - L2
     - With the testbench locked, a partition RTL change can move the
       control draw, which the block caught at its bar (14 of 20), and no
       better test can answer it.
     - serious
     - Logic savings are taken at the top first, where 17 of 20 are caught.
       The partition's share (the DMRS estimator's registers) was not
       changed in this release.
     - ``--only design,bench,mutants`` on each change

       LP1: partition 14 of 20 with the revision's top; LP2: top 17 of 20
       and 28 of 30, the same draw and survivors, after the top's change
   * - L3
     - A Vt swap after routing reaches the top's SLVT clock buffers and hold
       cells for microwatts, and a larger hold margin only removes the
       overshoot that let the block pass.
     - moderate
     - No Vt swap: leakage is 0.18% of the partition's power and 0.78% of
       the top's own cells' (LB1). The routed hold margin stays 2 ps, and an
       ECO stage on sign-off's parasitics takes what sign-off finds below it.
     - ``make top-clocks`` and sign-off hold at FF

       LB1: leakage by level; LP1 and RL8: sign-off hold +3.3 and +3.1 ps
       at FF, above the margin, so the ECO stage had nothing to take and
       was not written
   * - L4
     - The released designs were held equal by their netlists' sums alone,
       while the revision touches flow files that their layouts read (the
       top's tree script).
     - moderate
     - The block's netlists and the final DEFs of the block, the grade and
       the derivative are rebuilt from a clean checkout and held to RL5's,
       RL6's and RL7's sums, and ``make base-check`` passes.
     - clean rebuild of the three at the release commit

       RC3 at 972300b: the block's three netlists and the block's, grade's
       and derivative's final DEFs equal RL5's, RL6's and RL7's sums, and
       ``make base-check`` passes
   * - L5
     - The 75.0 mW goal is met by the memory views' clock energy alone,
       which real views keep only in part.
     - moderate
     - Every power figure of the release is given by group for the block
       and the revision; the macro part is called an estimate and the
       standard-cell part measured, and each means has a planned figure.
     - the groups of both levels' power reports, block against revision

       LB1 and LP2: macros 69.25 against 57.96 mW (estimate), top's own
       cells 6.98 against 5.36 mW (measured); specification 14.2
   * - M1
     - The overflow runs named in the plan (48 and 96 rx_clk cycles of skew)
       overflow the early FIFO before the other headers arrive: the symbol
       never starts, every partition counts an overflow, and LOSS_COUNT
       stays 0.
     - moderate
     - The runs take 40 and 80 cycles, inside the windows (32 to 46 and 72
       to 92 cycles) where the overflow stops a started symbol, and the
       plan says what a skew of the FIFO's depth does.
     - ``+test=skew40`` and ``+test=skew80``
   * - M2
     - The spare of the depth budget is tied to no rule, while fh_tready may
       stay low for any time: at the 24-word lag a hold of 48 ns overflows
       partitions 0 to 2.
     - moderate
     - The plan names the spare as the room of an egress hold and gives the
       holds that were taken and lost (specification 5.2). Interface
       specification section 10 already lets a full egress FIFO overflow
       the ingress.
     - run RV1 (44 ns taken, 48 ns lost, 70 ns taken at the start skew
       alone); no run of the testbench combines the lag with a hold
   * - M3
     - The 48-entry FIFO brings the partition's scan netlist to 64.5% of its
       frozen core (derivative 65.7%), against 58%.
     - moderate
     - The partitions are synthesized with the library's small drives and
       with clock gates on register enables (specification 11.2): the
       block's partition fills 58.7% before placement and 61.8% after it.
       The derivative's reaches 60.1% and 63.6% and stays in the pending
       list (utilization).
     - ``make check-cells`` and ``make check-floorplan``; run UT1
   * - M4
     - Interface specification sections 2 and 4.2 still said that fh_tvalid
       never falls before a transfer and that handshakes clear
       synchronously.
     - minor
     - Both sections name the reset exception.
     - the reset-edge check of every run (specification 9.2)
   * - M5
     - The budget's split of terms is off by one word: a group's last word
       waits about 6 words for its first pop, and a lag of 32 words
       overflows.
     - minor
     - The go loop is 6 words and the spare 7.
     - run RV1
   * - M6
     - Asynchronous clears take desc_ready and fh_tvalid off the scan
       chains.
     - minor
     - Each register keeps its synchronous clear and scan flop, and the port
       is the register ANDed with the synchronized reset, which is 1 in
       test mode.
     - ``make check-floorplan`` (every flip-flop on a chain), the
       reset-edge check of every run (specification 9.2)
   * - M7
     - Stalls of one stream add up within a symbol, so two stalls of 16
       words make a lag of 32.
     - minor
     - The interface specification gives the 16 words as all the stalls of
       one stream in one symbol; the rule itself is the lag.
     - ``+test=skew8`` (24-word pause)
   * - M8
     - The plan still said that the block and the grade stay as released and
       keep RL5's netlist sums, and the interface specification had no
       revision for the lag rule.
     - minor
     - Both corrected, and revision 1.5 added.
     - this review
   * - M9
     - The 16 further entries raise the partition's workload power from
       8.26 to 8.47 mW, above the low-power revision's goal of 8.26 mW: the
       data pins of every entry follow the input word.
     - serious
     - The entries stand in three banks of 16, and only the bank that the
       write pointer is in sees the input word.
     - sign-off power of the partition
