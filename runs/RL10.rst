.. ============================================================================
.. RL10.rst
.. Release 1.5: the low-power revision, repaired and laid out anew
.. ============================================================================

==================================================================
RL10, release 1.5: the low-power revision, repaired and laid out
==================================================================

1 Run
=====

RL10 built the revision in a fresh clone of 0563172, with an empty build
folder and the locked limits copied in, at the release thread counts:

::

    make REVISION=lp THREADS=8 ROUTE_THREADS=8 part-route top-route

As in RL9, the clone then moved forward to commits that changed only the
testbench, the records and the documents, and the steps of ``make
signoff-run`` ran one by one with the release bars:

::

    make REVISION=lp THREADS=8 ROUTE_THREADS=8 PART_RUN=RL10 TOP_RUN=RL10 SIGNOFF_FLAGS=--release \
        build/dmp_part_lp/ci/rtl.ok top-proof signoff-part      (d88340a)
    make REVISION=lp THREADS=6 ROUTE_THREADS=8 PART_RUN=RL10 TOP_RUN=RL10 SIGNOFF_FLAGS=--release \
        SIGNOFF_LOCK=/var/tmp/offshore-dmp-signoff-top-rl10.lock signoff-top   (dcdc27c)

The top's run took a lock file of its own, so that it ran beside RL9's top
run, with its processes marked first for the kernel's out-of-memory
killer so that RL9's run was kept if memory ran out. Six jobs in place of
eight change no figure of a sign-off run, only its time.

2 Partition
===========

The revision's partition is the block's netlist and layout, and its run
gave the block's verdict: every check passed but the control mutants, 13 of
20 against 14, with the same draw and survivors as RL9 (RL9.rst). Its
workload power is 8.235 mW against the goal of 8.26 mW, with the FIFO's
entries in banks (8.472 mW before them, FX1).

::

    SIGNOFF FAIL dmp_part_lp (not signed off): 27 passed; failed: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults

@@TOP@@
