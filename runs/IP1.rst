.. ============================================================================
.. IP1.rst
.. Idle power of release 1.5's block and revision
.. ============================================================================

================================================
IP1, idle power of the tops of release 1.5
================================================

1 Run
=====

The idle power of the block's top (85.0 mW, LB1) and of the revision's
(37.95 mW, LP2) had been measured on the layouts of releases 1.2 and 1.4
only. IP1 measured both again on the layouts that RL15 and RL17 sign off,
in clones of 8374081 whose build folders held those layouts (8374081
changes no input of their layout stages), from 02:29 to 03:10 UTC on
2026-12-27, side by side at 6 threads each:

::

    make THREADS=6 idle-power
    make REVISION=lp THREADS=6 idle-power

Each made the sign-off command's power runs of both levels (``--only
power``, in build/power and build/power_lp) and then ran
``scripts/idle_power.py --idle --cycles 4000``, the bench of LB1 section 4:
clocks at their sign-off periods, resets released, PKT_PRB and CLEAR
written over the ring, then 4,000 core_clk cycles (3,476.8 to 7,036.8 ns)
with no samples and no descriptors. The power runs passed and gave the
release runs' workload figures again (partition 6.009 mW, tops 100.00 mW and
54.32 mW).

2 Result
========

The idle power of each top, partitions included, is given in the following
table, in mW at TT.

================  ==========  ==========  ==========  ==========
Group             Block, LB1  Block, IP1  Revision,   Revision,
                  (1.2)       (1.5)       LP2 (1.4)   IP1 (1.5)
================  ==========  ==========  ==========  ==========
Sequential        8.265       3.580       7.42        2.738
Combinational     0.105       0.087       0.10        0.091
Clock             7.409       6.261       6.60        5.682
Macro views       47.322      47.322      1.93        1.934
Configured macro  21.900      21.900      21.900      21.900
Total             84.999      79.150      37.95       32.344
================  ==========  ==========  ==========  ==========

The block's idle top draws 5.85 mW less than in release 1.2, and the
revision's 5.61 mW less than in release 1.4, nearly all of it in the
registers and the clock network. Release 1.5's partition synthesis turns
the enables of 1,114 registers into clock gates (UT1), whose registers'
clock pins stand still while their enables are low, which would account
for it; the split of the drop between the levels was not computed. The
macros' figures are unchanged: their views charge each clock edge whatever ce_in
is in the block, and the revision gates the macros' clocks.

::

    PASS idle_power dmp_top idle: 79.150 mW in all, table in build/power/idle/groups.txt
    PASS idle_power dmp_top idle: 32.344 mW in all, table in build/power_lp/idle/groups.txt

3 Not run or unchecked
======================

* One seed and one window of 4,000 core_clk cycles, with PKT_PRB at 64
  and no other setting, as in LB1. Glitches are not counted.
* 1,764 net bits of the block and 1,743 of the revision stay unknown in the
  window and count as quiet; in LB1 these were the memories' read data.
  Which nets they are was not listed again in IP1.
* The macro figures rest on the memories' typical-only views and are
  estimates.
