.. ============================================================================
.. G2.rst
.. Routed 1.25 GHz partition and its first sign-off
.. ============================================================================

=======================================
G2: grade partition routed, sign-off
=======================================

1 Run
=====

G2 is G1 with est_rdata's minimum in shift and the fill mended, routed to
GDS (``make GRADE=1250 THREADS=8 ROUTE_THREADS=8 part-route``), then judged by
``signoff run signoff/dmp_part_1250.toml -j 8`` (931 s).

2 Result
========

The flow's extracted report gave +19.3 ps setup at SS, +5.3 ps hold at FF,
1,130 hold-fix cells (1.90%) and 4.8% SLVT cells. Sign-off failed two items:

.. code-block:: text

   fail port_buffers: 128 ports meet logic with no buffer or pad between:
        est_rdata[0], est_rdata[100], ...
   fail input_delay/shift: est_rdata[0], ... : [0.18, 2] ns against the mean
        clock arrival at SS (min at most 0, max at least 2)

Every other check passed. The partition's ports each get a buffer after the
tree. With est_rdata unpadded, setup repair on the global routes took out the
128 port buffers of est_rdata, whose path is the partition's shortest of time.
The second item is the configuration's shift budget, which still allowed a
minimum of 0 only.

3 Fix
=====

The port buffers are put back after setup repair on the global routes, and a
second repair may size them but remove none (flow/port_buffers.tcl, commit
e2bbca6). The grade's configuration gives est_rdata [0.18, 2.0] ns in shift.
In G6 the restored buffers cost 8 ps (+11.1 ps at SS), and sign-off then
passed every check but ``record``, which wants a recorded row for the new
level (runs/RL4.rst).
