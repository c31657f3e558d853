.. ============================================================================
.. T5.rst
.. Designed core tree and first routed top
.. ============================================================================

==========================================
T5, top, designed core tree and routes
==========================================

1 Tree trials
=============

The core_clk tree was brought up on the placed top of T4, timed on
placement estimates at SS. Each trial changed one part of the tree, and
the figures before and after are given in the following table.

===========================  =================================  =================================
Part                         Before                             After
===========================  =================================  =================================
Trunk and H                  BUFx12f LVT every 65 um, 11        BUFx16f SLVT every 170 um, 6
                             stages, partition pins at 387 ps   stages, pins at 229 ps
Top registers                one tap, 362 to 487 ps             clock gates on a tap of their
                                                                own, each gate padded to the
                                                                latest, 447 to 483 ps
SRAM clock pins              hung on the nearest leaf after     sinks of the ungated tap,
                             the tree, u_est_mem3_2 at 722 ps   456 to 470 ps
Fronthaul registers, shift   behind the mux on the ungated      mux input on a tap of its own,
                             tap, hold -320 ps                  balanced in shift, -63 ps
Hold repair                  BUFx2 and larger, 6,484 cells,     HB delay cells allowed,
                             8.90% of the cell area             4,415 cells, 5.27%
===========================  =================================  =================================

Three findings set the structure of ``flow/top_cts.tcl``. The tree builder
balances the registers behind each clock gate only among themselves, so the
60 gate branches spread by 125 ps when all hung on one tap. The SRAMs under
the outer partitions lie 65 to 96 um from the nearest register leaf, so
hanging them on a leaf after the tree made one leaf drive three SRAMs and
come 200 ps late.
Left on the ungated tap, the SRAMs were balanced with the flops by the tree
builder itself. In shift, core_clk reaches the fronthaul and ring registers
through their clock muxes, about 300 ps after the core registers when the
mux inputs hang on the ungated tap.

2 First route
=============

The first detailed route stopped before it began, with no access point for
4,573 pins of the SRAMs and partitions.

The floorplan had set the SRAMs and partitions by location alone, off the
routing tracks. ``flow/top_floorplan.tcl`` now places them with
``place_macro``, which puts their pins on tracks, and the placement was
remade. The route then ended with no violations. Timing on
extracted wires is given in the following table.

=======  =======  ===========  ===========  =========  ===========
Mode     Corner   WNS          TNS          Hold       Hold TNS
=======  =======  ===========  ===========  =========  ===========
func     SS       -56.4 ps     -212.3 ps    -14.6 ps   -21.6 ps
func     TT       met          0            -7.3 ps    -10.9 ps
func     FF       met          0            -6.2 ps    -12.5 ps
shift    SS       met          0            -53.8 ps   -75.4 ps
shift    TT       met          0            -39.4 ps   -50.3 ps
shift    FF       met          0            -30.9 ps   -43.3 ps
=======  =======  ===========  ===========  =========  ===========

Hold-fix cells took 393.2 um2 of 5,996.0 um2 (5,817 cells, 6.56%). The
five setup misses are scan inputs in func (see T6). The hold misses were
three ports (desc_data[10], desc_data[38], scan_in[39]) that met hold on
global routes and fell short by up to 15 ps once routed, and scan_in[32]
into the fronthaul tree in shift.

3 Not checked
=============

Sign-off was not run on this layout. The partition views were those of its
routed run R1.
