# ============================================================================
# top_detail_route.tcl
# Top detailed routes, fill and the final database
# ============================================================================

set from_stage global_route
set corners {SS FF}
set ::clock_tree_built 1
source flow/top_load.tcl

set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG* SDF* DFFHQN* DFFLQN* DLL* DHL*}
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-$max_routing_layer

detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1

# ----------------------------------------------------------------------------
# Hold on extracted wires
# ----------------------------------------------------------------------------
# A few port paths that meet hold on global routes miss it by up to 10 ps
# once routed. They are repaired on extracted wires, and the router then
# mends the nets that changed and the patches that extraction drops.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/routed.spef
read_spef $build/routed.spef

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

# Inputs are held 15 ps beyond hold, as behind the clock trees
set port_hold_guard 15.0
set referenced_inputs {
    func  {desc_data[*] desc_valid scan_in[*] fh_tready ring_in_*}
    shift {desc_data[*] desc_valid scan_in[*] fh_tready ring_in_* rx*_data[*] rx*_valid rx*_first}
}
foreach mode $scene_modes {
    set_mode $mode
    set_min_delay $port_hold_guard -from [get_ports [dict get $referenced_inputs $mode]]
}
set_mode func

# The margin is 2 ps unless the level sets its own (FLOW_ROUTED_HOLD_MARGIN).
set routed_hold_margin [expr {[info exists ::env(FLOW_ROUTED_HOLD_MARGIN)] ? $::env(FLOW_ROUTED_HOLD_MARGIN) : 2.0}]

global_route -start_incremental
set hold_options [expr {[info exists ::env(FLOW_HOLD_REPAIR_OPTIONS)] ? $::env(FLOW_HOLD_REPAIR_OPTIONS) : {}}]
repair_timing -hold -hold_margin $routed_hold_margin -allow_setup_violations {*}$hold_options

# A long reset or scan path that met setup on global routes can miss it by
# a few tens of ps once routed. Such paths are mended on extracted wires by
# sizing and threshold swaps alone, which add no cells and keep the trees.
set routed_setup_margin 3.0
repair_timing -setup -setup_margin $routed_setup_margin -sequence {size vt_swap}
detailed_placement
global_route -end_incremental

set added 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        $inst rename "hold_fix_routed_$added"
        incr added
    }
}
puts "detail_route: $added hold-fix cells added on extracted wires"

detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only, because decap cells placed beside finished wires can
# break their spacing.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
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
