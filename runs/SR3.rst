.. ============================================================================
.. SR3.rst
.. Sign-off figures recorded on R6 and T12
.. ============================================================================

==========================================
SR3, sign-off figures of R6 and T12
==========================================

1 Cause
=======

The record check of the sign-off command holds a run's main figures within
2% of ``runs/signoff.csv``. The spares of R6 and the hold repair of T12
moved the top's cell area by 3.3%, so the figures were recorded again
before the release run, from the checks that make them.

2 Runs
======

Both ran in the main checkout on the layouts of R6 and T12:

::

    signoff run signoff/dmp_part.toml -D design=designs/dmp_part.json --record -j 8 \
        --only bench,size,placement,routing,power,slack,sdc,exceptions,constrained,goals
    signoff run signoff/dmp_top.toml -D design=design.json --record -j 6 \
        --only bench,size,placement,routing,slack,sdc,exceptions,constrained,goals

The partition took 13 min and the top 55 min. Every check passed, the die
area goals included:

::

    PASS  slack        39 of 39 items passed, 98 s        (dmp_part)
    PASS  power        5 of 5 items passed, 787 s         (dmp_part)
    PASS  goals        2 of 2 items passed, 0 s           (dmp_part)
    PASS  slack        45 of 45 items passed, 1654 s      (dmp_top)
    PASS  routing      5 of 5 items passed, 3293 s        (dmp_top)
    PASS  goals        3 of 3 items passed, 0 s           (dmp_top)

3 Result
========

The figures that changed are given in the following table.

======================  ==========  ==========  ==========  ==========
Figure                  dmp_part    dmp_part    dmp_top     dmp_top
                        SP2         SR3         ST2         SR3
======================  ==========  ==========  ==========  ==========
Cell area, um2          4,853.3     4,918.1     6,135.2     5,931.6
Wire length, um         125,879     127,384     411,288     406,105
Setup slack, ps         +4.3        +4.6        +40.7       +32.0
Hold slack, ps          +4.1        +5.0        +9.9        +3.5
Power, mW               8.237       8.259       109.1       not run
Synthesized cells       23,902      23,902      28,836      28,708
Timed endpoints         28,610      28,610      35,740      35,752
======================  ==========  ==========  ==========  ==========

4 Not checked
=============

The top's power was left out of the recorded run. A run of power and ir
alone on T12 counted the four partitions at 0 W (76.2 mW in all), because no
whole partition run on the current partition GDS existed in that checkout,
so its power and IR figures stand for the top's own cells only and were not
recorded. The whole runs of the release (SF2) measure both with the
partitions counted.
