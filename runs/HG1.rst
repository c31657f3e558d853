.. ============================================================================
.. HG1.rst
.. Flow against sign-off hold of the derivative
.. ============================================================================

=================================================
HG1, flow against sign-off hold of the derivative
=================================================

1 Run
=====

HG1 looked for the cause of DS1's hold miss at the top, which the flow's
own final report had passed by 2.4 ps. It ran in a clone of commit d437358
from 09:23 to 10:45 UTC on 2026-12-25, on cores 0 to 3 at 4 threads, with
copies of the build folders whose layouts equal DS2's (derivative) and
RL5's and RL6's (block and grade). The runs are given in the following
table. No whole sign-off run was made.

==============================================================  =================================
Command                                                         Layout
==============================================================  =================================
``make DERIVATIVE=c60 TOP_ROUTED_HOLD_MARGIN=2.0 top-route``    DS1's top, rebuilt
``signoff run signoff/dmp_top_c60.toml --only slack``           DS1's top, then DS2's
``signoff run signoff/dmp_part_c60.toml --only slack``          DS2's partition
``signoff run signoff/dmp_top.toml --only slack``               the block's patched top (RL5)
``signoff run signoff/dmp_top_1250.toml --only slack``          the grade's top (RL6)
==============================================================  =================================

Each sign-off run had an output folder of its own. The flow's sessions of
flow/top_load.tcl, in the router and in OpenROAD, were given the flow's and
sign-off's parasitics in turn. Every sign-off run passed except that on DS1's
top, which failed as DS1 did.

2 Cause
=======

The top of the derivative (dmp_top_c60) met hold at FF in the flow's own
final report. Sign-off failed it on two address pins of the weight SRAM
``u_wgt_mem2`` (fakeram_256x64). The whole gap comes from the parasitics. The
flow extracts with the router's own extractor (extract_parasitics in
flow/top_report.tcl and flow/top_detail_route.tcl). Sign-off extracts again
with OpenROAD's extractor, from the same DEF, the same rules file
(rcx_patterns.rules) and the same via resistances. Sign-off's extraction
finds more coupling capacitance on the long clock wires to the SRAMs, so at
FF every SRAM's clock pin arrives 5.3 to 6.4 ps later than in the flow. The
``u_mmse`` flip-flops that launch the weight SRAMs' addresses are on short
branches, and their clock moves by only 1.5 to 2.4 ps. Their hold slack
therefore drops by about 4 ps. The estimate SRAMs are not exposed, because
their data come from the partitions over clock wires of the same kind, and
the two shifts cancel.

The other suspects were tested, and none of them contributes. Both tools read
the same typical-only Liberty for the SRAM (the platform's
fakeram_256x64.lib, with a 50 ps hold time). Both take the same derates from
the SDC: 0.95 and 1.05 on cells and nets, and 0.90 and 1.10 on the SRAM
cells. Loading SS, TT and FF in one session gives the same slack as loading
FF alone. The flow's extraction already includes the platform's via
resistances, because setRC.tcl writes them into the technology before
extraction, and they are the values that sign-off sets. On the same SPEF the
two timers differ by 0.03 ps.

3 Evidence
==========

DS1's layout was rebuilt in a clone of commit d437358 with the cache's DS2
build folders. The command was ``make DERIVATIVE=c60 TOP_ROUTED_HOLD_MARGIN=2.0
THREADS=4 ROUTE_THREADS=4 top-route``. Only the routed hold-repair stage, the
GDS and the final report ran again. The repair added 12 cells, where DS2's
added 30, and the final DEF is c3afdfcb..., the same as DS1 (DT1).
``signoff run signoff/dmp_top_c60.toml --only slack`` on this layout gave
exactly the DS1 result:

::

    fail hold/func/FF: -0.001296 ns (at least 0), u_mmse.bundle[5]$_DFFE_PP_/QN to
    u_wgt_mem2.u_mem/addr_in[5]; 2 of 17678 endpoints miss, by 0.002053 ns in all

The flow's report of this path (build/dmp_top_c60/final_timing_func_FF.rpt,
times in ps) ends with these lines:

::

     0.88  229.38 ^ u_mmse.bundle[5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     0.61  354.89 v u_wgt_mem2.u_mem/addr_in[5] (fakeram_256x64)
     4.10  301.42 ^ u_wgt_mem2.u_mem/clk (fakeram_256x64)
    -8.97  302.45   clock reconvergence pessimism
    50.00  352.45   library hold time
             2.44   slack (MET)

Sign-off's report (timing/func/FF/hold.rpt of the run, times in ns) has the
following lines:

::

    0.0009    0.2325 ^ u_mmse.bundle[5]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    0.0006    0.3572 v u_wgt_mem2.u_mem/addr_in[5] (fakeram_256x64)
    0.0042    0.3075 ^ u_wgt_mem2.u_mem/clk (fakeram_256x64)
             -0.0091    0.3085   clock reconvergence pessimism
              0.0500    0.3585   library hold time
                       -0.0013   slack (VIOLATED)

The same flow session, given sign-off's parasitics (parasitics/FF.spef of the
run) in place of its own final.spef, reads -1.31 ps on ``addr_in[5]`` and
-0.80 ps on ``addr_in[3]``. These are sign-off's figures. OpenROAD reads
-1.30 ps when it extracts the flow's DEF with the same rules. The router's
extractor reads +2.44 ps, both from the DEF and from the database. None of
its older engines (set_extraction_version) comes within 3 ps of sign-off.

The following table gives the capacitance in fF of the two clock wires that
carry most of the shift, from the two SPEF files (coupling in brackets).

=========================  =================  =================
Net                        Flow               Sign-off
=========================  =================  =================
clk_core_east_2_out        35.35 (5.10)       36.71 (5.97)
clk_core_north_1_out       39.42 (13.38)      41.79 (15.62)
=========================  =================  =================

4 Share of each factor
======================

The following table gives the share of each factor in the 3.75 ps on
``addr_in[5]``. The parasitic shares were found in the flow's FF session by
replacing the flow's SPEF entries with sign-off's, one group of nets at a
time.

================================================  ==========  ==================================
Factor                                            Slack       Test
================================================  ==========  ==================================
Extraction, all nets                              -3.75 ps    flow session on sign-off's SPEF
Capture branch, clk_core_north_1 to the SRAM      -2.50 ps    group replaced alone
Trunk to clk_core_east_2, with its long branch    -1.24 ps    group replaced alone
Data nets, QN to addr_in[5]                       -0.64 ps    group replaced alone
Launch branch, tap_gated to the flip-flop         +0.68 ps    group replaced alone
Other nets                                        -0.06 ps    remainder
SRAM view (typical only) and its derate           0.00 ps     same Liberty and SDC in both
Corners in one session                            0.00 ps     FF alone against SS, TT, FF
Derates and OCV                                   0.00 ps     same effective SDC
Via resistance                                    0.00 ps     equal values in both
Timer, OpenROAD against the router                +0.03 ps    both on the flow's SPEF
================================================  ==========  ==================================

Measured as delays, sign-off has the capture clock at ``u_wgt_mem2.u_mem/clk``
6.19 ps later and the launch clock 3.12 ps later. Its data path is 0.80 ps
faster (1.93 ps on ``addr_in[3]``), and its reconvergence credit is 0.11 ps
larger.

5 Slack per corner and mode
===========================

The following table gives the worst hold slack of each derivative level,
from the flow's final_timing.txt and from sign-off's figures (report.json)
of the ``--only slack`` runs. The partition and DS2's top are the layouts
copied from the main cache. DS1's top is the rebuild described in section 3.

=================  ======  ========  ==========  ==========  ==========
Level              Mode    Source    SS          TT          FF
=================  ======  ========  ==========  ==========  ==========
dmp_part_c60       func    flow      +21.6 ps    +10.6 ps    +5.2 ps
dmp_part_c60       func    sign-off  +18.4 ps    +7.0 ps     +2.4 ps
dmp_part_c60       shift   flow      +20.3 ps    +8.8 ps     +3.2 ps
dmp_part_c60       shift   sign-off  +23.1 ps    +11.9 ps    +5.6 ps
dmp_top_c60, DS2   both    flow      +22.6 ps    +13.5 ps    +6.3 ps
dmp_top_c60, DS2   both    sign-off  +19.5 ps    +11.5 ps    +2.3 ps
dmp_top_c60, DS1   both    flow      +22.6 ps    +13.5 ps    +2.4 ps
dmp_top_c60, DS1   both    sign-off  +19.5 ps    +11.5 ps    -1.3 ps
=================  ======  ========  ==========  ==========  ==========

At the top, extraction explains the gap at every corner. On sign-off's
parasitics the flow's session reads +19.48, +11.53 and +2.22 ps on DS2. The
worst path at SS and TT is the same in both (``u_eq.product_slice[76]`` to
``u_eq.operand_z_a[16]``). On DS2 the worst path at FF in sign-off ends at
``u_wgt_mem2.u_mem/addr_in[4]``. The flow read that pin at +7.2 ps, so the
6 ps repair did not touch it.

The partition's gap has a different cause. Its worst path is a port input
(``est_rdata[25]`` to ``u_est_port.rdata_q[25]``). The hold budget of that input
counts from a reference register that is chosen at the mean clock arrival.
The flow reads each mode's SDC once, before any parasitics and for all
corners together. It therefore times FF against ``u_mf.front_entry[100]``
(func) and ``u_est_port.rdata_q[101]`` (shift). Sign-off chooses the register
again in each mode and corner, and at FF takes
``u_est_port.g_buffer[5].bits[94]`` and ``u_ring_node.reg_wdata[28]``. With
sign-off's reference registers and parasitics, the flow's session reads
+2.42 ps (func) and +6.45 ps (shift) on this path. Extraction alone moves it
by 0.1 ps.

The following table gives the same figures for the block and the grade. The
block's top is signed off on its ECO layout. Its flow figures are from
eco_timing.txt, and a new extraction of the current eco.odb gives the same
values.

=====================  ======  ========  ==========  ==========  ==========
Level                  Mode    Source    SS          TT          FF
=====================  ======  ========  ==========  ==========  ==========
dmp_top, block (eco)   both    flow      +12.5 ps    +7.4 ps     +3.4 ps
dmp_top, block (eco)   both    sign-off  +13.1 ps    +7.8 ps     +3.5 ps
dmp_top_1250, grade    func    flow      +16.6 ps    +10.8 ps    +6.0 ps
dmp_top_1250, grade    shift   flow      +16.6 ps    +10.8 ps    +5.9 ps
dmp_top_1250, grade    both    sign-off  +17.3 ps    +11.2 ps    +5.6 ps
=====================  ======  ========  ==========  ==========  ==========

6 The u_wgt_mem2 address pins at every level
============================================

The following table gives the FF (func) hold slack of the two address pins.
These figures rest on the SRAM's typical-only view and are estimates.
Sign-off's report lists only its worst paths. Where a pin is not among them,
the sign-off figure comes from the flow's session on sign-off's parasitics,
which agreed with sign-off to within 0.08 ps on the derivative. That method
does not hold for port paths, because their reference registers differ.

=====================  ============  ==========  ==========  ==========
Level and layout       Pin           Flow        Sign-off    Gap
=====================  ============  ==========  ==========  ==========
dmp_top, block (eco)   addr_in[5]    +25.7 ps    +24.4 ps    -1.3 ps
dmp_top, block (eco)   addr_in[3]    +26.0 ps    +25.3 ps    -0.6 ps
dmp_top_1250, grade    addr_in[5]    +39.9 ps    +39.1 ps    -0.8 ps
dmp_top_1250, grade    addr_in[3]    +32.1 ps    +31.5 ps    -0.6 ps
dmp_top_c60, DS1       addr_in[5]    +2.4 ps     -1.3 ps     -3.7 ps
dmp_top_c60, DS1       addr_in[3]    +4.1 ps     -0.8 ps     -4.9 ps
dmp_top_c60, DS2       addr_in[5]    +14.8 ps    +10.9 ps    -3.8 ps
dmp_top_c60, DS2       addr_in[3]    +26.7 ps    +21.6 ps    -5.1 ps
=====================  ============  ==========  ==========  ==========

The block and the grade show the same kind of gap, but a smaller one, and
their address pins keep far more slack. Their trunk to ``clk_core_north_1``
is lighter. ``clk_core_north_1_out`` carries 24.5 and 27.6 fF, of which 3.2
and 2.6 fF is coupling, against 39.4 and 13.4 fF in the derivative. Sign-off
adds 0.5 fF to that net in the block and the grade, and 2.4 fF in the
derivative. The derivative's tree also clocks ``u_wgt_mem2`` 72 ps after the
``u_mmse`` flip-flops that drive its address (229.4 and 301.4 ps at FF). In
the block that spacing is 39 ps, and in the grade 42 ps. The following table
gives the gap over all weight-SRAM endpoints under 50 ps, from the flow's
session on the flow's SPEF and on sign-off's SPEF (FF, func).

=====================  =========  ===========  ===========  ================
Layout                 Endpoints  Median gap   Worst gap    Least flow slack
=====================  =========  ===========  ===========  ================
dmp_top, block (eco)   186        -1.1 ps      -2.6 ps      +7.5 ps
dmp_top_1250, grade    183        -0.4 ps      -2.8 ps      +6.0 ps
dmp_top_c60, DS1       186        -4.1 ps      -6.1 ps      +2.4 ps
dmp_top_c60, DS2       186        -4.1 ps      -6.1 ps      +6.5 ps
=====================  =========  ===========  ===========  ================

For the block and the grade as built, the 2 ps margin is enough, because
sign-off passes both at FF (section 5). That is not guaranteed. Over all
their endpoints under 15 ps, the worst gap is -2.6 ps (block) and -3.2 ps
(grade), so an endpoint that the flow leaves at +2 ps could still miss. They
pass because their hold repair overshoots, so the least flow slack at FF is
+3.4 and +5.9 ps. The grade's worst path at FF in sign-off is on
``u_wgt_mem2`` (``addr_in[6]``, +5.6 ps), with a gap of only 0.4 ps.

7 Findings on the flow
======================

No flow script was changed. In two places the flow differs from sign-off in
a way that changes the layout.

The routed hold repair (flow/top_detail_route.tcl) and the final reports are
timed on the router's extraction. That extraction reads the long clock wires
to the SRAMs as lighter than sign-off does. On DS1's layout, the weight
SRAMs' 186 endpoints under 50 ps lose a median of 4.05 ps in sign-off, and
at most 6.08 ps. A 6 ps margin only just covers them. If the repair were
timed on sign-off's parasitics (OpenROAD's extraction of the routed DEF,
read back with read_spef), no margin would have to be guessed.

The flow's sessions fix port budgets once per mode, before the SPEF is read.
Sign-off fixes them for each corner. On the partition this moves the worst
port path at FF by -2.7 ps (func) and +3.4 ps (shift) compared with sign-off.

8 Not run
=========

The partitions of the block and the grade were not signed off, and DS1's
layout was judged by slack alone. No layout was rebuilt but DS1's top.
Setup was not compared. The parasitic shares of section 4 cover
``addr_in[5]`` alone, and the reason that the two extractors differ on
coupling was not traced inside either tool. The SRAM figures rest on the
typical-only view and are estimates.
