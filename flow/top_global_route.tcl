# ============================================================================
# top_global_route.tcl
# Top global routes and repair on routed wires
# ============================================================================

set from_stage clock_tree
set corners {SS FF}
set ::clock_tree_built 1
source flow/top_load.tcl

set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG* SDF* DFFHQN* DFFLQN* DLL* DHL*}

proc report_scenes {stage} {
    foreach scene {func_SS func_FF shift_SS shift_FF} {
        puts [format "%s: %-8s setup %8.1f ps  tns %9.1f ps  hold %8.1f ps" $stage $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
}

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
# Clock nets that reach no register stay on M6 and M7, the trunk and H among
# them. M1 carries the rails and pins only.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

global_route -congestion_report_file $build/congestion.rpt -verbose

estimate_parasitics -global_routing
report_scenes global_route

# ----------------------------------------------------------------------------
# Taps balanced again on routed wires
# ----------------------------------------------------------------------------
# The trunk's long wires time differently on global routes than in the
# placement estimate, so the taps and SRAMs are brought back to the
# partitions' register arrival.
source flow/top_clock_lib.tcl

proc settle_routed {} {
    detailed_placement
    estimate_parasitics -global_routing
}

set partition_names [lmap inst [get_cells -filter "ref_name == $partition_master" *] {get_full_name $inst}]
global_route -start_incremental
balance_taps $partition_names settle_routed
balance_memories settle_routed

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
set setup_margin [expr {[info exists ::env(FLOW_ROUTE_SETUP_MARGIN)] ? $::env(FLOW_ROUTE_SETUP_MARGIN) : 5.0}]
set hold_margin  10.0

repair_design
repair_timing -setup -setup_margin $setup_margin

unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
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

set hold_options [expr {[info exists ::env(FLOW_HOLD_REPAIR_OPTIONS)] ? $::env(FLOW_HOLD_REPAIR_OPTIONS) : {}}]
repair_timing -hold -hold_margin $hold_margin {*}$hold_options

set added 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        $inst rename "hold_fix_route_$added"
        incr added
    }
}

# Delay cells that drive long wires are sized up for the slew limit
repair_design

# The test control trees on routed wires, as behind the clock trees
foreach mode $scene_modes {
    set_mode $mode
    unset_case_analysis [get_ports {test_mode scan_en}]
}
repair_design
foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    set_case_analysis $value [get_ports {test_mode scan_en}]
}
set_mode func

detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_scenes repair
puts "global_route: $added hold-fix cells added, [llength [get_cells hold_fix_*]] in all"

write_db $build/global_route.odb
write_guides $build/global_route.guide
