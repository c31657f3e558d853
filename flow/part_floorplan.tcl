# ============================================================================
# part_floorplan.tcl
# Partition outline, rows, pins and taps
# ============================================================================

set from_netlist $::env(FLOW_NETLIST)
source flow/load.tcl
read_sdc constraints/$config.func.sdc

# ----------------------------------------------------------------------------
# Outline from the synthesized area
# ----------------------------------------------------------------------------
# The core is sized for the netlist after the scan swap, which grows every
# flip-flop, so the growth is counted here from the library.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    foreach {plain scan} $scan_swap {
        if {[string match ${plain}_* $name]} {
            set scan_name [string map [list $plain $scan] $name]
            set scan_master [$db findMaster $scan_name]
            set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / 1.0e6}]
            set scan_growth [expr {$scan_growth + $scan_area - $area}]
        }
    }
}
set planned_area [expr {$cell_area + $scan_growth}]
set core_area [expr {$planned_area / $target_utilization}]

if {[info exists ::env(FLOW_CORE_SIZE)]} {
    lassign $::env(FLOW_CORE_SIZE) core_width core_height
} else {
    set core_height [expr {sqrt($core_area * $core_aspect)}]
    set core_width  [expr {$core_area / $core_height}]
}
set rows  [expr {int(ceil($core_height / $row_height))}]
set sites [expr {int(ceil($core_width / $site_width))}]
if {$rows % 2} {
    incr rows
}
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, core %d rows x %d sites" \
    $cell_area $scan_growth $rows $sites]

initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl
if {[info exists ::env(FLOW_TRACK_HOOK)] && $::env(FLOW_TRACK_HOOK) ne ""} {
    source $::env(FLOW_TRACK_HOOK)
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------------------
# Pins by interface
# ----------------------------------------------------------------------------
set die [$block getDieArea]
set die_width  [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]
set middle [expr {$die_width / 2.0}]

# core_clk sits at the middle of the south edge, where the top's H tree ends
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list $middle 0] -force_to_die_boundary

# Estimate macros stand below the middle 86 um of the south edge, so est_*
# keeps to that stretch and the rest of the south interfaces flank it.
set estimate_half [expr {min(43.0, $middle - 4.0)}]
set estimate_low  [format %.2f [expr {$middle - $estimate_half}]]
set estimate_high [format %.2f [expr {$middle + $estimate_half}]]
set_io_pin_constraint -region bottom:$estimate_low-$estimate_high \
    -pin_names [get_ports {est_addr[*] est_ce[*] est_we est_wdata[*] est_rdata[*]}]
set_io_pin_constraint -region bottom:* \
    -pin_names [get_ports {core_rst_n part_id[*] sched_* smp_* ps_* test_mode scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -region top:* \
    -pin_names [get_ports {rx_clk rx_rst_n rx_data[*] rx_valid rx_first}]
set_io_pin_constraint -region left:* \
    -pin_names [get_ports {ring_clk ring_rst_n ring_in_data[*] ring_in_valid}]
set_io_pin_constraint -region right:* \
    -pin_names [get_ports {ring_out_data[*] ring_out_valid}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

write_db $build/floorplan.odb
