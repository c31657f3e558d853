.. ============================================================================
.. G5.rst
.. 1.25 GHz top with a 15 ps route margin
.. ============================================================================

===================================
G5: grade top, route margin
===================================

G5 is G4 with a 15 ps setup margin in the repair on the top's global routes,
rerun from global routing on the partition views of G2. The flow's report
gave +24.3 ps setup at SS and +4.1 ps hold in shift at FF, with 4.28%
hold-fix cells.
Global routing read -101.7 ps before its repair, as in G4, and the repair
took it to +4.3 ps before the hold cells of the extracted wires.

=============================  ==========  ==========
Figure (flow report, ps)       G4          G5
=============================  ==========  ==========
Setup, func SS                 -0.1        +24.3
Hold, shift FF                 +4.2        +4.1
Hold-fix share                 4.35%       4.28%
=============================  ==========  ==========

G5 was not judged further, because the partition changed in G6.
