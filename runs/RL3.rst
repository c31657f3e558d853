.. ============================================================================
.. RL3.rst
.. Release 1.2: the 1.125 GHz block from a clean checkout
.. ============================================================================

==========================================
RL3, release 1.2, the 1.125 GHz block
==========================================

1 Run
=====

``make signoff THREADS=8 ROUTE_THREADS=8 PART_RUN=RL3 TOP_RUN=RL3
SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit fd57f7f, with no
build folder, from 21:13 UTC on 2026-12-24, beside the grade's RL4. The
thread counts are those of RL1 and RL2. The run holds every check that
release 1.1 added: the base sums (``make base-check``), the two RTL proofs
(``build/dmp_part/ci/rtl.ok`` and ``make top-eco-proof``), both sign-off runs,
the own checks on the patched top and the views. The run ended at 23:17 UTC with exit status 2, because its top sign-off
run did not end (section 3). Every other part passed.

2 Base and patch
================

The flow scripts changed since release 1.1 (the grade's configuration names,
the port buffers put back after repair, fillers per flavor), but not for the
block's layouts:

::

    PASS base build/dmp_part/final.def 302a8295ad23d6cbab58775595bf3d28
    PASS base build/dmp_top/final.def 80e54591ddd80a72b14b888954b64cc3
    PASS base build/dmp_top/eco.def 17b50bdf5272342b1fd7ed109352ccf0

The two bases equal RL1's, and the patched top equals RL2's (and E1's).

3 Sign-off
==========

The partition gave SIGNOFF PASS under the release bars, with the figures
of RL1 and RL2 (setup +4.6 ps, the same sums):

::

    SIGNOFF PASS dmp_part: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The top's run was killed by the kernel for memory after 4,674 s, when 24 of
its checks had passed and none had failed; ir, macros, routing and the final
checks had not reported:

::

    PASS  sdc          26 of 26 items passed, 4674 s
    Killed
    Out of memory: Killed process 27762 (python3) total-vm:20761360kB, anon-rss:16662784kB

Two more sign-off runs of the grade (its top's recorded run and its
partition's release run) were going on the same 47 GB machine. The top's
layout is RL2's, byte for byte by its DEF sum, and RL2 gave it SIGNOFF PASS
under the release bars (30 checks), but this run gave no verdict, and the
block's top stays without one in release 1.2's run. It is to be run again
alone.

4 Own checks and views
======================

Both RTL proofs gave EQUIVALENT (the partition's synthesized netlist against
its RTL, and the 1.1 top synthesis, MD5 7d9a78be... as in RL2, against the
1.1 RTL). Every own check passed on the partition's final and the top's eco
database, with RL2's figures: scan shift through 8 and 40 chains, hold-fix
3.00% and 4.83%, SLVT 0% and 11.6%, spares 566 and 4 used, four-state 0
unknown on the RTL and the eco netlist, latency 33 cycles, flat timing func
+22.5 ps setup (SS) and +3.4 ps hold (FF), shift +1,965.2 ps and +3.4 ps.
``make views`` built the hand-off set, and flat timing of the hand-off
netlists passed in both modes. RL3's build served as the block in the
grade's drop-in comparison (runs/RL4.rst).
