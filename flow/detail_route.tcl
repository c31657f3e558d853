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
