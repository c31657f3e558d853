.. ============================================================================
.. G3.rst
.. First routed top of the 1.25 GHz grade
.. ============================================================================

===================================
G3: grade top, first pass
===================================

1 Run
=====

G3 placed the block's synthesis of the 1.1 RTL (MD5 7d9a78be..., that of RL2)
at 0.800 ns on the partition views of G2 and routed it
(``make GRADE=1250 THREADS=8 ROUTE_THREADS=8 top-route``, commit a302aee),
then ran ``make GRADE=1250 checks``.

2 Result
========

The flow's report met timing (+16.8 ps setup at SS, +3.3 ps hold at FF,
4.11% hold-fix cells, 21.3% SLVT), and every own check passed but flat
timing, which missed by 0.8 ps:

.. code-block:: text

   Startpoint: core_rst_n (input port)
   Endpoint: u_part3/u_fifo.u_rx_reset_sync.sync_q[0]$_DFF_PN0_
     503.41 ^ load_slew8517/Y (BUFx5_ASAP7_75t_R)        top, 11 buffers
     736.04 ^ u_part3/hold_fix_tree_7/Y (BUFx2_ASAP7_75t_L)
     830.67   data arrival time
     829.83   data required time (800 ps max_delay, recovery -29.83 ps)
     -0.83    slack (VIOLATED)

The top's view of the reset pin carries a setup arc of 103.7 ps against the
partition's rx clock pin, which is the partition's 307 ps of data path and
recovery less its 174 ps of clock insertion. The bound is set with
-ignore_clock_latency, so flat timing counts no insertion, and the top saw
518 ps against 696 ps of room where 523 ps was all it had.

3 Fix
=====

The grade's top bounds the resets at the partitions' pins at the period less
200 ps, the partitions' insertion at SS (G4). The partition's eight hold
buffers on the reset serve removal in shift and stay.
