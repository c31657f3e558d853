.. ============================================================================
.. RL7.rst
.. Release run of 1.3, the 60 MHz-carrier derivative
.. ============================================================================

======================================================
RL7, release run of 1.3: the 60 MHz-carrier derivative
======================================================

1 Run
=====

``make DERIVATIVE=c60 signoff THREADS=8 ROUTE_THREADS=8 PART_RUN=RL7
TOP_RUN=RL7 SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
64f1e5a, with an empty build folder and the locked limits copied in
(``signoff lock`` passed, and the copy left the clone unchanged), pinned to
cores 7 to 14, from 10:38:47 UTC on 2026-12-25 to 12:30:55 UTC, and ended with
exit status 2, from the two sign-off verdicts alone. Beyond DS2's commit it holds the locked die-area goals,
the split sign-off recipes, the DEF views and their rebuild on a changed
layout, the egress hold in the derivative's corners run, and the CI lanes.
RC2 rebuilt the block and the grade beside it on cores 0 to 6, and CI ran
there after RC2.

The synthesized netlists, the final DEFs and the GDS of both levels equal
DS2's and those of the project's cache build, as given in the following
table.

===========================  ================================
File                         MD5 in RL7
===========================  ================================
dmp_part_c60/synth.v         49be92be716d99a7a0ea927157787fc2
dmp_top_c60/synth.v          e4fc7e9db928375eda18f7d6ebbfc4c6
dmp_part_c60/final.def       f6d0c785ee3fbe9483d91286a209ea5e
dmp_top_c60/final.def        396cb11c890043478d3e6eeb0995863d
dmp_part_c60/final.gds       97be8a5147c32849a106d8657d1d19a0
dmp_top_c60/final.gds        06d4acf5fae9102ca498038a4c5c0bce
===========================  ================================

2 Sign-off
==========

Both levels failed under the release bars, the partition on its control
mutants alone and the top on the levels check that carries the
partition's verdict:

::

    SIGNOFF FAIL dmp_part_c60 (not signed off): 27 passed; failed: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL dmp_top_c60 (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults
    (part) FAIL  mutants  fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)
    (top)  FAIL  levels   fail dmp_part: build/signoff/dmp_part_c60/report.json says FAIL
    (top)  PASS  slack    45 of 45 items passed

Under --release an item listed in signoff/pending fails rather than stays
open. The die-area goals passed at both levels, and the record check passed
at both levels against the figures that DS2 recorded. The figures are given
in the following table.

=============================  ==================  ==================
Figure                         dmp_part_c60        dmp_top_c60
=============================  ==================  ==================
Die area                       6,873.1 um2         116,659 um2
Setup slack, worst             +20.1 ps            +19.7 ps
Hold slack, worst              +2.4 ps             +2.3 ps
Power, workload                5.72 mW             97.36 mW
Static IR drop, VDD / VSS      0.32% / 0.27%       1.07% / 1.04%
Workload throughput            57.03 M RE/s        57.03 M RE/s
Synthesized cells              19,737              28,717
Cell area                      4,158.9 um2         5,897.3 um2
Testbench, twelve runs         116 s               125 s
Mutants, all / control         28 of 30 / 13 of    27 of 30 / 16 of 20
                               20
DRC windows drawn              36 of 77            245 of 1,225
=============================  ==================  ==================

Every figure equals DS2's, since the layouts are the same. The top's
figures count the partitions through their timing views, and the SRAMs
through their typical-only views, so the SRAM paths and the top's power and
drop are estimates.

3 Partition mutants
===================

The partition's draw catches 13 of its 20 control mutants against 14, and
28 of its 30 others, in DS1, HM1, HM2 and RL7 alike. Three attempts were
made at the survivors, as section 9.4 of the block specification gives in
full.

* Partition 3 (the estimate port's read pending flag held high when idle)
  needs an estimate write in the cycle after a data command. Probing the
  twelve runs showed the write 19 cycles after the last DMRS command and a
  data command 36 cycles after it at the least, since a group takes at
  least 36.6 core cycles at the derivative's pacing. Sent at one word per
  rx_clk cycle, against the pacing rule, one group brings the data command
  to 18 cycles and the mutant fails. Partition 3 is also of the draw of 30,
  so catching it would not raise the control count.
* A queue of DMRS groups behind an egress hold: the derivative's corners
  run now holds fh_tready for 230 ns in the last data group of bundle 13,
  so that three DMRS groups of bundle 14 queue behind it with the ingress
  FIFOs at 29 of 32 words. The last group of a DMRS bundle still arrives at
  the pacing, so the write and the next data command keep their cycles.
  HM2 (``signoff run signoff/dmp_part_c60.toml --only
  design,bench,coverage,mutants``, own output folder) gave the same counts
  and survivors, and the repeat command of partitions 3 and 97 on the
  corners run prints ``BENCH PASS`` for both.
* Ten more seeds (21 to 30) of seven runs against partitions 91, 95, 97,
  99, 106 and 109: all 420 runs passed.

The item stays in signoff/pending with its figure.

4 Hold in the flow and in sign-off
==================================

Run HG1 traced DS1's 3.7 ps gap at the top's FF hold to extraction alone:
sign-off's extraction of the routed DEF finds more coupling on the clock
trunk to the SRAMs, so their clock pins arrive 5.3 to 6.4 ps later than on
the router's own extraction, and the flow's session reads sign-off's
-1.3 ps once it is given sign-off's parasitics. The SRAM's typical-only
view, the corners loaded together, the derates and the via resistances each
moved it by 0.03 ps or less. The worst hold of each derivative level is
given in the following table, in ps (HG1, on layouts equal to DS2's and
RL7's).

=================  ======  ========  ======  ======  ======
Level              Mode    Source    SS      TT      FF
=================  ======  ========  ======  ======  ======
dmp_part_c60       func    flow      +21.6   +10.6   +5.2
dmp_part_c60       func    sign-off  +18.4   +7.0    +2.4
dmp_part_c60       shift   flow      +20.3   +8.8    +3.2
dmp_part_c60       shift   sign-off  +23.1   +11.9   +5.6
dmp_top_c60        both    flow      +22.6   +13.5   +6.3
dmp_top_c60        both    sign-off  +19.5   +11.5   +2.3
=================  ======  ========  ======  ======  ======

The partition's gap at FF has another cause: the flow fixes each input's
reference register for its hold budget once per mode, before the
parasitics are read, while sign-off chooses it again at each corner.

The block and the grade carry the same kind of gap on ``u_wgt_mem2``'s
address pins, but smaller (a median of 1.1 and 0.4 ps over the weight
SRAMs' endpoints, against 4.1 ps in the derivative), because their trunk to
those SRAMs is lighter and their SRAMs are clocked 39 and 42 ps after the
launching registers, against 72 ps. Their 2 ps margin was enough because
their hold repair overshoots (least flow slack at FF +3.4 and +5.9 ps), not
by construction: over their endpoints under 15 ps the worst gap is 2.6 and
3.2 ps. The derivative's 6 ps margin covers its worst weight-SRAM gap of
6.1 ps only just. Both are listed as open in the README: the routed hold
repair should time on sign-off's extraction.

5 Clocks on the release databases
=================================

``make DERIVATIVE=c60 part-clocks top-clocks`` ran in the release clone on
RL7's final databases after the run (12:31 to 12:34 UTC, 7 threads). The
figures are given in the following table, in ps. The flat insertion delay
is the latest late arrival, with the 5% derate, at any flip-flop or SRAM
clock pin, from the core_clk pin at the top's south-west corner, with the
partitions' registers reached through their timing views.

==================================  ======  ======  ======  =====
Figure                              SS      TT      FF      Limit
==================================  ======  ======  ======  =====
Insertion, flat, from the pin       466.2   361.3   306.7   595
Insertion in the partition, from    215.8   155.7   122.5   595
its own pin (3,961 sinks)
Skew, partition                     15.4    11.7    10.4    80
Skew, top registers and SRAMs       46.8    39.6    39.7    80
Skew, flat                          46.8    39.9    47.5    100
==================================  ======  ======  ======  =====

They equal DS1's figures, since the routed hold repair after DS1 leaves the
clock trees as they were. A flat session on the hand-off netlists and
parasitics of both levels (on DS2's layouts, equal to RL7's) puts the
latest arrival at FF 2.7 ps later, at 309.4 ps (integration notes, section
14.5).

6 Own checks and views
======================

Every own check passed on the final databases, and the views were built
and checked (``make checks`` and ``make views`` inside the run):

::

    PASS scan_shift dmp_part final: 8 chains of 776 to 776 flip-flops, 200 or more bits each, length and inversion as recorded
    PASS scan_shift dmp_top final: 40 chains of 776 to 934 flip-flops, 200 or more bits each, length and inversion as recorded
    PASS hold_cells dmp_part final: 1530 cells, 127.1 um2, 3.10% of 4105.4 um2 of standard cells, spares aside (limit 8%)
    PASS hold_cells dmp_top final: 3699 cells, 258.7 um2, 4.44% of 5830.4 um2 of standard cells, spares aside (limit 10%)
    PASS slvt_share dmp_part final: 0 of 22675 cells, 0.0% (limit 32%)
    PASS slvt_share dmp_top final: 3765 of 37553 cells, 10.0% (limit 32%)
    PASS lanes dmp_part final: 1 matched-filter lanes (u_mf.g_lane 0), 1 expected
    PASS utilization dmp_part scan_swap: cells 58.0% of 6510.1 um2 of core (at most 59%, the outline's 58% and 1 point)
    PASS xprop final-netlist: 0 unknown of 198527 control output samples after reset, ring frame returned
    PASS latency: worst 27 core cycles (limit 40), typical 23, best 23, over 5832 REs, MF_LANES 1, CARRIER_PRB 162
    PASS flat_timing func final: worst setup 12.6 ps (SS), worst hold 6.0 ps (FF), ...
    PASS flat_timing shift final: worst setup 1973.8 ps (SS), worst hold 6.0 ps (FF), ...
    PASS view_timing func: boundary slack through the views at SS, TT, FF
    PASS views_level build/views_c60: 32 views name their level in file name and header
    views_manifest: 43 files in build/views_c60/MANIFEST.txt

The views are the set of the block with a DEF of each level added: GDS with
zero dates, DEF, LEF, Liberty at SS, TT and FF, netlist, SPEF of each
corner, SDC of each mode and corner (each read back and giving the
project's worst slacks), the hold-fix reports and the boundary comparison.
Timing through the partition's views reads hold up to 2.5 ps and setup up
to 2.0 ps better than flat timing (fifo_head and estimate_read at SS), and
no boundary path has negative flat slack. The manifest's MD5 sums of the
views of RL7 are the release's reference. Those of the layouts, netlists and
abstracts are given in the following table.

======================  ================================
View                    MD5 in RL7
======================  ================================
dmp_part_c60.gds        208df9b5836f6fb5ba23c9fc767fed50
dmp_part_c60.def        d7793f3277def5d836aad53a737182b8
dmp_part_c60.lef        daf2dfa55095682a62b71822995a5404
dmp_part_c60.v          deb5593142b9ec2c95c51887612811f8
dmp_top_c60.gds         9ef228abf76fb8b0a0c04da79998640f
dmp_top_c60.def         dc98ed5eb37d6d05595b8f4ae7987378
dmp_top_c60.lef         754e2da41a476d6054f710ab24e2d754
dmp_top_c60.v           25ee2fda60cbef9bbdef4e6e2d3c4701
======================  ================================

7 Block and grade
=================

RC2 rebuilt the block and the grade from nothing at 64f1e5a. The block's
three synthesized netlists equal RL5's (ac5d222c..., dc0dc02a...,
7d9a78be...), the block's final DEFs RL5's (302a8295..., 80e54591...,
17b50bdf...) and the grade's RL6's (de7b92dd..., 1e0ea103...), and
``make base-check`` passed (runs/RC2.rst). The block's twelve runs passed on
the release RTL and testbench (17 of 17 bench items, own output folder, and
again in CI).

8 A dry run of make signoff
===========================

Every recipe line that calls make now calls make alone (f246658). ``make
-n signoff`` was run for the block, ``GRADE=1250`` and ``DERIVATIVE=c60`` in
a clone of 64f1e5a whose build folder was a full copy of the project's
cache build, under ``strace -f -e trace=execve,unlink,unlinkat,rmdir,rename``
with a stand-in ``signoff`` first on PATH that logs any call, and with a
listing of every file of the build folder (path, inode, size, time) taken
before and after. Each of the three started only the shell and make (3 and
21 to 23 calls), made no unlink, rmdir or rename call, left the listing
unchanged, never called the stand-in, and exited 0. The same observation on
the Makefile of 41d8453, for the derivative, called the stand-in
``signoff run signoff/dmp_part_c60.toml``, ran cp, mkdir and the views'
manifest, and changed 14 lines of the listing.

9 CI
====

CI (``.ci/run``, which calls ``make ci``) ran three times on the release
commit, each time in a fresh clone with an empty HOME, and passed 18 of 18
steps every time, the derivative's design and bench checks of both levels
and its partition unit bench among them. CI9 ran the release commit with
the lane split of 41d8453, to judge commit 543b6c7, which gives the block's
two sign-off lanes half the cores each. The times are given in the
following table.

=====  ===========  ==================  ==========================================  ===========
Run    Cores        Lane split          Beside                                      Time
=====  ===========  ==================  ==========================================  ===========
CI7    7 (0 to 6)   half each, 3 jobs   RL7's sign-off on cores 7 to 14             28 min 39 s
CI8    8 (0 to 7)   half each, 4 jobs   the clock reports for 3 minutes             25 min 48 s
CI9    8 (0 to 7)   three quarters of   nothing                                     27 min 10 s
                    the rest, 3 jobs
=====  ===========  ==================  ==========================================  ===========

The block's top-level lane sets the time: its bench, coverage and mutants
took 1,546 s in CI8. The split of 543b6c7 saves about 1.5 minutes against
the former one on the same commit and share, and stays. CI8 is over the
20-minute aim and at the 25-minute bound on 8 cores. The earlier figure of
24 min 13 s (a9e1b02, beside DS2) was taken before this release's
changes, and its conditions were not repeated.

10 Not run
==========

The following items failed, were sampled or were not run.

* The partition's control mutants failed (section 3), and the top's levels
  check with them. The derivative is not signed off.
* DRC ran on a draw of windows: 36 of the partition's 77 and 245 of the
  top's 1,225.
* The SRAMs have typical views alone, so their paths, the top's power and
  its drop are estimates.
* The twelve runs take 116 s (partition) and 125 s (top) against 40 s, as
  the pending row gives.
* The routed hold repair times on the router's extraction, whose SRAM clock
  pins arrive 5.3 to 6.4 ps early against sign-off's (section 4), and the
  flow fixes the port inputs' hold reference once per mode. Neither was
  changed in this release.
* The block and the grade were rebuilt (RC2) but not signed off again.
