# ============================================================================
# global_route.tcl
# Global routes, repair on routed wires, antennas
# ============================================================================

set from_stage clock_tree
source flow/load.tcl
set ::clock_tree_built 1
source flow/scenes.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG* SDF* DFFHQN* DFFLQN* DLL* DHL*}

# ----------------------------------------------------------------------------
# Routes
# ----------------------------------------------------------------------------
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Without -allow_congestion the stage stops on any overflow that remains,
# so a route that does not converge never reaches detailed routing.
global_route -congestion_report_file $build/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
set setup_margin 5.0
set hold_margin  2.0

estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin

# Setup repair takes out a port buffer where the port's path is short of
# time, as on est_rdata once its input register is unpadded. The port gets
# it back, and a second repair may size it but not remove it.
source flow/port_buffers.tcl
set rebuffered [buffer_ports]
puts "global_route: port buffers restored on [llength $rebuffered] ports: $rebuffered"
if {[llength $rebuffered] > 0} {
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

# Hold is repaired with LVT buffers alone. Their delay grows less from FF
# to SS than that of RVT buffers, so the port paths, whose window between
# the setup budget and hold at FF is narrowest, close with them.
set_dont_use {BUF*_ASAP7_75t_R}
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0
unset_dont_use {BUF*_ASAP7_75t_R}

detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repair.rpt

# Hold-fix cells by their own prefix
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        $inst rename "hold_fix_route_$added"
        incr added
    }
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's technology LEF holds no antenna rules, so the check is expected to
# find nothing and no diode cell exists to repair with.
set antenna_nets [check_antennas -report_file $build/antenna.rpt]
puts "global_route: $antenna_nets nets break antenna rules"

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
foreach scene {func_SS func_FF shift_SS shift_FF} {
    puts [format "global_route: %-8s setup %8.1f ps  hold %8.1f ps" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
puts "global_route: $added hold-fix cells added, [llength [get_cells hold_fix_*]] in all"

write_db $build/global_route.odb
write_def $build/global_route.def
write_guides $build/global_route.guide
