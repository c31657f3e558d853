.. ============================================================================
.. RL2.rst
.. Release 1.1: make signoff under the release bars from a clean checkout
.. ============================================================================

==========================================
RL2, release 1.1, both levels
==========================================

1 Run
=====

``make signoff THREADS=8 ROUTE_THREADS=8 PART_RUN=RL2 TOP_RUN=RL2
SIGNOFF_FLAGS=--release`` ran in a fresh clone of the repository at commit
d12d587, with no build folder, from 14:57 UTC on 2026-12-24, and both
sign-off runs ended with SIGNOFF PASS by 17:04. The thread
counts are those of RL1. It rebuilt the base of both levels from
``rtl/base`` to GDS, made the top's metal-only patch (stage ``eco``),
synthesized the 1.1 RTL as the reference of the equivalence check, and then
ran ``signoff run signoff/NAME.toml --release`` on the partition and on the
top, the project's own checks on the partition's final and the top's eco
database, and ``make views``. The flows and the patch took about 5 minutes.

2 Base
======

The final DEFs of the rebuilt base equal those of release 1.0 (RL1):

::

    302a8295ad23d6cbab58775595bf3d28  build/dmp_part/final.def   (RL1: 302a8295...)
    80e54591ddd80a72b14b888954b64cc3  build/dmp_top/final.def    (RL1: 80e54591...)

The GDS carries its write time, so it was compared by XOR with
``scripts/gds_xor.py``, cell by cell and layer by layer. The partition's
GDS of RL2 and the top's base GDS, streamed from RL2's final DEF, have no
difference from RL1's on any layer or instance (``layers_changed none``).
The patched top's DEF (MD5 17b50bdf5272342b1fd7ed109352ccf0) equals the one
that E1 made on RL1's databases.

3 Patch
=======

The patch and its timing are recorded in runs/E1.rst. The XOR of the
patched top's GDS against its base gives the masks that changed:

::

    cell dmp_top instances of VIA_VIA12: 31 only in the first, 36 only in the second
    cell dmp_top instances of VIA_VIA23: 40 only in the first, 84 only in the second
    cell dmp_top instances of VIA_VIA34: 5 only in the first, 162 only in the second
    20/0 xor_polygons 76 xor_area_um2 6.319008
    30/0 xor_polygons 136 xor_area_um2 128.918592
    40/0 xor_polygons 83 xor_area_um2 70.578432

The changed masks are given in the following table with their reason.

=====  ================================================================
Mask   Reason
=====  ================================================================
M1     landing pads of the V1 vias onto the spares' and registers' pins
V1     pin access of the 14 changed nets
M2     wires of the changed nets, and the tie nets cut back
V2     between M2 and M3 on the changed nets
M3     wires of the changed nets, most of the 86 um runs to cluster c15
V3     between M3 and M4 on the changed nets
M4     wires of the changed nets
=====  ================================================================

M5 to M9, V4 to V9 and every base layer are unchanged, so their masks are
reused.

4 Sign-off under the release bars
=================================

The partition passed with the figures of RL1, to the printed digit:

::

    figures: bench_mre_per_s=114.08 synth_cells=23902 die_area_um2=8098.5 core_area_um2=7703.8
             cell_area_um2=4918.1 wire_length_um=1.2738e+05 power_mw=8.2592 period_ns=0.889
             setup_slack_ns=0.004617 hold_slack_ns=0.004999 timed_endpoints=28610 ...
    SIGNOFF PASS dmp_part: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Its mutant survivors are those of RL1 (7, 91, 96, 99, 102, 107, 109), since
its bench keeps the 1.0 sources with ``+release=1.0``.

The top passed under the release bars with the frozen check applied, in
5,100 s or so of its own run:

::

    PASS  frozen       16 of 16 items passed, 453 s
    PASS  gatesim      24 of 24 items passed, 1091 s
    PASS  drc          3 of 3 items passed, 2517 s
    PASS  ir           2 of 2 items passed, 4729 s
    figures: bench_mre_per_s=114.08 synth_cells=28647 die_area_um2=1.3518e+05 core_area_um2=1.335e+05
             cell_area_um2=5931.6 wire_length_um=4.0669e+05 power_mw=109.27 period_ns=0.889
             setup_slack_ns=0.032034 hold_slack_ns=0.003474 timed_endpoints=35752 ...
    SIGNOFF PASS dmp_top: 30 passed; not applicable: lock, antenna, rebuilt, faults

The frozen figures are cells_added 0, cells_removed 0, cells_resized 0,
cells_moved 0 and nets_rerouted 14. Against RL1 the top's setup slack moved
from +32.035 to +32.034 ps, hold from +3.489 to +3.474 ps, and power stayed
109.27 mW. The worst IR drop is 1.17% (8.2 mV). The synthesized cells are
those of the 1.1 RTL (28,647, against 28,727 for 1.0). The mutant survivors
are 5, 19, 94, 100 and 102, as in RL1. The lock check was not applicable in
the clone, which has no locked limits beside it; ``signoff lock`` in the
working checkout passes.

5 RTL check and proofs
======================

The sign-off RTL check proves what it can and rests the rest on 20,000
random cycles. The number of such points varies between runs of the same
netlist: 27 of the partition's 21,247 in RL1 and in RL2, and 135 in another
clean rerun of 1.0. At the top it was 345 of 25,352 in RL1 and 347 in E1.
Two full proofs cover these points. The synthesized netlist of each level is
proved equal to its RTL by the equivalence checker (the partition's
``rtl.ok`` of CI in 12 s, the top's ``make top-eco-proof`` in 15 s, both
EQUIVALENT with scan_en and test_mode at 0 from reset, the partitions and
SRAMs taken at their pins), and the sign-off equivalence check proves each
final netlist equal to its synthesized one, where an undecided point fails.

6 Own checks and views
======================

After both sign-off runs, ``make checks`` passed every check on the
partition's final and the top's eco database (scan shift with 8 and 40
chains as recorded, hold-fix 3.00% and 4.83% with the 4,137 hold cells of
1.0, SLVT 0% and 11.6%, spares with the 4 used ones counted as logic,
four-state 0 unknown on the RTL and the eco netlist, latency 33/29 cycles,
flat timing func +22.5/+3.4 ps and shift +1,965.2/+3.4 ps), and
``make views`` built the hand-off set from the eco stage. The run ended with
exit status 0.

Against RL1's views, the partition's LEF, Liberty, netlist and parasitics
are the same files byte for byte. The top's LEF is unchanged. The top's
Liberty has the same pins and arcs, and 131 of its 520 pins at SS (130 at
TT, 129 at FF) carry values that moved, because the top was extracted again
with the patch's wires beside the old ones. The largest change is 1.73 ps
at SS on scan_out[34], and no value of the other pins moved by more than
0.27 ps (scan_in and scan_en). The values of desc_data, ring_in_data,
core_clk and the resets moved by 0.04 ps or less.

7 Not checked
=============

DRC is sampled: the sign-off command checks 276 of the top's 1,378 windows
of 10 um on each run. On the patched top it was run twice more with
``signoff run signoff/dmp_top.toml --only drc --seed N``, N = 1 and 2, each
with its own ``--out``. Both passed with 0 violations (3,208 s and 3,182 s),
as did the draw of RL2. ``scripts/drc_windows.py`` names each window by its
clipped layout, and counts 499 distinct windows over the three draws:

::

    .../rl2/build/signoff/dmp_top/drc: 276 windows, 275 distinct, 275 not in the folders before
    .../drc_seed1/drc: 276 windows, 274 distinct, 117 not in the folders before
    .../drc_seed2/drc: 276 windows, 275 distinct, 107 not in the folders before
    drc_windows: 499 distinct windows in all

The script finds one or two pairs of windows within a single draw to be the
same, where a window holds little but a macro's edge, so the count may be a
few windows low. A third seed was stopped unrun for time. 879 of the 1,378
windows were not checked. LVS holds the layout to its cells and pins, with
the SRAMs as black boxes.
