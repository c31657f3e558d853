# ============================================================================
# top_floorplan.tcl
# Top outline, partitions, macros, pins and taps
# ============================================================================

set from_netlist $::env(FLOW_NETLIST)
source flow/load.tcl
read_sdc constraints/$config.func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {int(round($value * $dbu))}]
}

proc instances_of {master_name} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# Instance on the far side of a partition's pin, reached through the net
proc loads_on_pin {inst pin master_name} {
    set found {}
    set net [[$inst findITerm $pin] getNet]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $master_name} {
            lappend found [$iterm getInst]
        }
    }
    return $found
}

# place_macro moves a macro onto the routing tracks, so that the router
# finds a way into every pin of the SRAMs and partitions.
proc place_fixed {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Partitions, west to east by instance number
# ----------------------------------------------------------------------------
set partition_lef [$db findMaster $partition_master]
set part_width  [expr {[$partition_lef getWidth]  / double($dbu)}]
set part_height [expr {[$partition_lef getHeight] / double($dbu)}]

set partitions {}
foreach inst [instances_of $partition_master] {
    regexp {part\D*(\d+)} [$inst getName] -> index
    lappend partitions [list $index $inst]
}
set partitions [lsort -integer -index 0 $partitions]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Four partitions and three channels in a row, with strips at the west and
# east edges for port logic, and a die of about 2:1.
set die_width  [expr {4 * $part_width + 3 * $channel + 2 * $edge_strip}]
set die_height [expr {$die_width / 2.0}]
set rows  [expr {int(floor(($die_height - 2 * 1.08) / $row_height))}]
set sites [expr {int(floor(($die_width - 2 * 1.08) / $site_width))}]
if {$rows % 2} {
    incr rows -1
}
initialize_floorplan -site $site -rows $rows -sites $sites -core_space 1.08
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set die [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
puts [format "floorplan: die %.2f x %.2f um, partition %.2f x %.2f um" $die_width $die_height $part_width $part_height]

# ----------------------------------------------------------------------------
# Partitions along the north edge
# ----------------------------------------------------------------------------
set part_y [expr {$die_height - $north_strip - $part_height}]
set part_x {}
foreach entry $partitions {
    lassign $entry index inst
    set x [expr {$edge_strip + $index * ($part_width + $channel)}]
    place_fixed $inst $x $part_y R0
    lappend part_x $x
}

# ----------------------------------------------------------------------------
# Estimate macros below each partition
# ----------------------------------------------------------------------------
# Each partition's three macros are found on its est_ce pins. The first two
# face each other across one channel and the third faces the second, so every
# M4 pin edge looks onto a channel that runs up to the est_* pins.
set estimate_master fakeram_256x128
set estimate_lef [$db findMaster $estimate_master]
set macro_width  [expr {[$estimate_lef getWidth]  / double($dbu)}]
set macro_height [expr {[$estimate_lef getHeight] / double($dbu)}]
set row_width [expr {3 * $macro_width + 2 * $macro_channel}]
set macro_y [expr {$part_y - $macro_gap - $macro_height}]
set estimate_orients {MY R0 R0}

set macros {}
foreach entry $partitions {
    lassign $entry index inst
    set x [expr {[lindex $part_x $index] + ($part_width - $row_width) / 2.0}]
    for {set word 0} {$word < 3} {incr word} {
        set memory [loads_on_pin $inst "est_ce\[$word\]" $estimate_master]
        if {[llength $memory] != 1} {
            error "partition $index: est_ce\[$word\] reaches [llength $memory] estimate macros"
        }
        place_fixed $memory $x $macro_y [lindex $estimate_orients $word]
        lappend macros $memory
        set x [expr {$x + $macro_width + $macro_channel}]
    }
}

# ----------------------------------------------------------------------------
# Weight macros in the south strip
# ----------------------------------------------------------------------------
# dmp_mmse writes them and dmp_eq reads them, both beside dmp_psum at the
# middle of the strip, so the row stands just west of the middle.
set weight_master fakeram_256x64
set weight_lef [$db findMaster $weight_master]
set weight_width  [expr {[$weight_lef getWidth]  / double($dbu)}]
set weight_height [expr {[$weight_lef getHeight] / double($dbu)}]
set weight_row [expr {3 * $weight_width + 2 * $macro_channel}]
set x [expr {$die_width / 2.0 - $weight_row - $channel}]
set weight_y 10.0
set weights [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [instances_of $weight_master]]
foreach memory $weights orient $estimate_orients {
    place_fixed $memory $x $weight_y $orient
    lappend macros $memory
    set x [expr {$x + $weight_width + $macro_channel}]
}

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------
foreach inst [concat $macros [lmap entry $partitions {lindex $entry 1}]] {
    set box [$inst getBBox]
    set blockage [odb::dbBlockage_create $block \
        [expr {[$box xMin] - [um $macro_halo]}] [expr {[$box yMin] - [um $macro_halo]}] \
        [expr {[$box xMax] + [um $macro_halo]}] [expr {[$box yMax] + [um $macro_halo]}]]
}

# ----------------------------------------------------------------------------
# Pins by interface
# ----------------------------------------------------------------------------
# core_clk and its reset sit at the south-west corner, where the trunk of
# the core tree starts. Each ingress group stands above its own partition.
place_pin -pin_name core_clk   -layer $pin_layer_horizontal -location [list 0 4.0] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer $pin_layer_horizontal -location [list 0 6.0] -force_to_die_boundary

foreach index {0 1 2 3} {
    set low  [format %.2f [lindex $part_x $index]]
    set high [format %.2f [expr {[lindex $part_x $index] + $part_width}]]
    set_io_pin_constraint -region top:$low-$high \
        -pin_names [get_ports "rx_clk$index rx_rst_n$index rx${index}_data[*] rx${index}_valid rx${index}_first"]
}
set_io_pin_constraint -region right:* \
    -pin_names [get_ports {fh_clk fh_rst_n fh_tdata[*] fh_tkeep[*] fh_tlast fh_tuser fh_tvalid fh_tready}]
set_io_pin_constraint -region left:* \
    -pin_names [get_ports {desc_data[*] desc_valid desc_ready ring_clk ring_rst_n ring_in_data[*] ring_in_valid ring_out_data[*] ring_out_valid}]
set_io_pin_constraint -region bottom:* \
    -pin_names [get_ports {test_mode scan_en scan_in[*] scan_out[*]}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

# A speed grade puts every pin back where the released block has it, since
# the pin placer follows the netlist.
if {[info exists ::env(FLOW_PIN_RECORD)]} {
    source $::env(FLOW_PIN_RECORD)
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build/floorplan.odb
