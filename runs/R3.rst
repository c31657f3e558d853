.. ============================================================================
.. R3.rst
.. LVT hold buffers, functional hold closed
.. ============================================================================

==========================================
R3, partition, LVT hold buffers
==========================================

1 Cause and fix
===============

From FF to SS a BUFx2 RVT slows from 12.8 to 24.4 ps (1.90 times) and a
BUFx2 LVT from 11.0 to 19.1 ps (1.74 times), at the smallest slew and load
of the tables. A path whose setup budget at SS and hold at FF both bind
therefore gains more hold for its setup slack with LVT buffers. Both repair
stages now bar the RVT buffers while they repair hold.

A run in which hold repair could break setup
(``-allow_setup_violations``) closed hold everywhere, but sign-off then
failed setup at SS on 129 endpoints:

::

    fail setup/func/SS: -0.027033 ns (at least 0), scan_in[7] to u_fifo.g_entry[24].word[54]$_DFF_P_/SI; 129 of 14048 endpoints miss

That run was made from a copy of the route stage and is not part of the
flow.

2 Result
========

The sign-off figures before and after are given in the following table.

====================  ===================  ===================
Item                  R2                   R3
====================  ===================  ===================
Setup, func SS        +2.1 ps              +2.9 ps
Hold, func FF         -1.8 ps, 42 ends     pass
Hold, shift SS        -10.0 ps, 3 ends     -7.8 ps, 2 ends
Hold, shift TT        -17.6 ps, 3 ends     -14.2 ps, 2 ends
Hold, shift FF        -20.9 ps, 3 ends     -16.6 ps, 3 ends
Hold-fix cells        1,668, 2.67%         1,798, 3.01%
Cell area             4,828.9 um2          4,847.6 um2
====================  ===================  ===================

The worst setup path is now est_rdata[16] into rdata_q, at +2.9 ps. The
router's own figures on extracted wires are given in the following table.

=======  =======  ==========  ========  ============
Mode     Corner   Setup       Hold      Hold TNS
=======  =======  ==========  ========  ============
func     SS       met         +19.5 ps  0
func     TT       met         +8.6 ps   0
func     FF       met         +1.0 ps   0
shift    SS       met         -5.0 ps   -7.6 ps
shift    TT       met         -11.4 ps  -21.2 ps
shift    FF       met         -14.2 ps  -27.8 ps
=======  =======  ==========  ========  ============

The clock report gave 286.3 ps of insertion and 20.6 ps of skew at SS,
209.1 and 16.2 ps at TT, and 166.4 and 15.1 ps at FF, against 595 and 80
ps. ``make part-clocks-demo`` runs the report at SS with an insertion limit
of 100 ps, and passes only because the report then fails:

::

    clock_report: dmp_part corner SS clock core_clk sinks 4744 insertion_ps 286.3 limit_ps 100.0 skew_ps 20.6 limit_ps 80.0
      FAIL insertion delay over its limit

3 Open
======

The three endpoints that still miss hold in shift are the first flip-flops
of chains 0, 6 and 7, which lie on the ring and rx trees. In func, scan_in
has a 500 ps input delay against core_clk, and the crossing bound of 889 ps
from core_clk to rx_clk and ring_clk then leaves 27 to 30 ps of setup slack
at SS on these paths. In shift, the same paths need up to 17 ps more delay
at FF, because the rx and ring trees come after the mean core arrival and the
5% derates apply to about 160 ps of insertion on each side. The two bounds
cannot both be met with the buffers of the kit. A chain that starts on a
core_clk flip-flop, or a functional bound on scan_in that reflects scan_en
at 0, would remove the conflict. Both lie outside the back-end stages.

Power and IR drop still fail to run, for the reason given in R1.

4 Decks
=======

``signoff run signoff/dmp_part.toml --only drc,lvs`` passed both in 6 min:

::

    PASS  lvs          7 of 7 items passed, 56 s
    PASS  drc          3 of 3 items passed, 355 s
            note: the deck ran on 36 of the die's 96 windows; --seed draws others
            note: 13660 markers lie in 11 rules that stock blocks break too, and are not judged

The flow was then rebuilt with the skew bound of the tree builder passed in
from the tool include, and with repair_design in its plain form. The final
DEF came out identical, so the figures above stand for it.
