.. ============================================================================
.. R2.rst
.. Port buffers and a smaller hold margin
.. ============================================================================

==========================================
R2, partition, port buffers
==========================================

1 Cause and fix
===============

Sign-off in R1 found 14 ports that meet logic directly: six inputs
(ring_in_data[0], [1], [2] and [6], ring_in_valid, sched_go), whose nets
also reach gates, and the eight scan outputs, which the AND gates that hold
them low in func drive. The clock tree stage now puts a BUFx2 on every
switching port whose input loads are not all buffers, or whose output
driver is neither a buffer nor an inverter. This runs after hold repair,
because hold buffers already serve most input ports, and the stage found
15 ports (rx_valid too, whose loads had changed).

The hold repair had stopped 5 ps short at FF on the 128 estimate read
inputs, with a hold margin of 5 ps. Its fixes there took setup slack that
setup repair could not win back, so it undid them. The margin was lowered
to 2 ps, and hold repair may now spend setup slack down to 0.

2 Result
========

The sign-off figures before and after are given in the following table.

====================  ===================  ===================
Item                  R1                   R2
====================  ===================  ===================
port_buffers          14 ports fail        pass
Setup, func SS        +1.3 ps              +2.1 ps
Hold, func FF         -3.0 ps, 53 ends     -1.8 ps, 42 ends
Hold, shift SS        -10.4 ps             -10.0 ps
Hold, shift TT        -18.1 ps             -17.6 ps
Hold, shift FF        -21.6 ps             -20.9 ps
Hold-fix cells        2,077, 3.25%         1,668, 2.67%
Cell area             4,858.9 um2          4,828.9 um2
====================  ===================  ===================

Electrical passed. The estimate read still missed hold at FF. Its paths run
from est_rdata, whose input delay is 700 ps of 889 at SS and 0 at FF, through
three BUFx2 (RVT) to rdata_q. A fourth gives hold but breaks setup, so the
window between the two is narrower than one buffer.

3 Not checked
=============

DRC, LVS, power and IR drop were not run.
