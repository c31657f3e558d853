# ============================================================================
# detail_route.tcl
# Detailed routes, fill and the final database
# ============================================================================

set from_stage global_route
source flow/load.tcl

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1

# ----------------------------------------------------------------------------
# Setup on extracted wires
# ----------------------------------------------------------------------------
# Where a level sets FLOW_ROUTED_SETUP_MARGIN, paths that met setup on
# global routes but fall short once routed are mended on extracted wires by
# sizing and threshold swaps alone, and the router then mends the nets that
# changed. Worst setup and hold are reported before and after.
if {[info exists ::env(FLOW_ROUTED_SETUP_MARGIN)]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/routed.spef
    read_spef $build/routed.spef

    # The port budgets count from the mean clock arrival, so the constraints
    # are read once the clock wires carry their extracted parasitics.
    set ::clock_tree_built 1
    source flow/scenes.tcl
    read_spef $build/routed.spef
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG* SDF* DFFHQN* DFFLQN* DLL* DHL*}

    # The chains are stitched, so a scan flip-flop may take another drive
    # or threshold here
    unset_dont_use [get_lib_cells {*/SDFHx*_ASAP7_75t_*}]

    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1

    global_route -start_incremental
    repair_timing -setup -setup_margin $::env(FLOW_ROUTED_SETUP_MARGIN) -sequence {size vt_swap}
    detailed_placement
    global_route -end_incremental
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1

    detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -verbose 1
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only, because decap cells placed beside finished wires can
# break their spacing.
set fillers {}
foreach tag $vt_tags {
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v
