# ============================================================================
# top_cts.tcl
# Top clock trees, core trunk and H
# ============================================================================

set from_stage placed
set corners {SS}
source flow/top_load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
source flow/top_clock_lib.tcl

proc instances_of {master_name} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# A clock buffer whose output drives a new net named after it. The net's
# name differs from the buffer's, because sign-off read nets named exactly
# like an instance as unannotated.
proc add_clock_buffer {name master_name input_net x y} {
    global db block
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# Buffers spaced evenly along a straight run, the last one at its end
proc add_clock_run {prefix master_name input_net from to pitch} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(round($length / $pitch)))}]
    set buffers {}
    set net $input_net
    for {set step 1} {$step <= $count} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / double($count)}]
        set y [expr {$y0 + ($y1 - $y0) * $step / double($count)}]
        set inst [add_clock_buffer ${prefix}_$step $master_name $net $x $y]
        lappend buffers $inst
        set net [output_of $inst]
    }
    return $buffers
}

# A clock net and the nets behind the clock gates that it feeds
proc gated_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend nets {*}[gated_nets [[$inst findITerm GCLK] getNet]]
        }
    }
    return $nets
}

# ----------------------------------------------------------------------------
# Objects of the core tree
# ----------------------------------------------------------------------------
set core_port [$block findBTerm core_clk]
set core_net [$core_port getNet]
lassign [center_of [$core_port getBBox]] pin_x pin_y

set partitions {}
foreach inst [instances_of $partition_master] {
    regexp {part\D*(\d+)} [$inst getName] -> index
    lappend partitions [list $index $inst]
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]

set estimate_macros [instances_of fakeram_256x128]

proc macros_below {partition} {
    global estimate_macros
    set box [$partition getBBox]
    set found {}
    foreach memory $estimate_macros {
        set x [lindex [center_of [$memory getBBox]] 0]
        if {[um $x] > [$box xMin] && [um $x] < [$box xMax]} {
            lappend found $memory
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Trunk and H geometry
# ----------------------------------------------------------------------------
# The trunk turns north in the channel between the estimate macros of
# partitions 1 and 2. The H runs in the strip between the macro row and the
# partitions, under the partitions' core_clk pins.
set west_macros [macros_below [lindex $partitions 1]]
set east_macros [macros_below [lindex $partitions 2]]
set channel_west [tcl::mathfunc::max {*}[lmap inst $west_macros {[$inst getBBox] xMax}]]
set channel_east [tcl::mathfunc::min {*}[lmap inst $east_macros {[$inst getBBox] xMin}]]
set trunk_x [expr {($channel_west + $channel_east) / 2.0 / $dbu}]

set macro_top [tcl::mathfunc::max {*}[lmap inst $estimate_macros {[$inst getBBox] yMax}]]
set partition_bottom [tcl::mathfunc::min {*}[lmap inst $partitions {[$inst getBBox] yMin}]]
set h_y [expr {($macro_top + $partition_bottom) / 2.0 / $dbu}]

set leaf_x [lmap inst $partitions {lindex [center_of [[$inst findITerm core_clk] getBBox]] 0}]
set arm_west [expr {([lindex $leaf_x 0] + [lindex $leaf_x 1]) / 2.0}]
set arm_east [expr {([lindex $leaf_x 2] + [lindex $leaf_x 3]) / 2.0}]

puts [format "core tree: trunk at x %.2f, H at y %.2f, arms at x %.2f and %.2f" $trunk_x $h_y $arm_west $arm_east]

# ----------------------------------------------------------------------------
# Memory clock gates
# ----------------------------------------------------------------------------
# The low-power revision clocks each macro through a gate of its own. Each
# gate stands beside its macro's clock pin, outside the halo, so that the
# gated net is a few microns long and the tree reaches the gate where it
# reached the macro before.
proc gated_memory {gate} {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[string match fakeram* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set memory_gates {}
foreach iterm [$core_net getITerms] {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst] && [gated_memory $inst] ne ""} {
        lappend memory_gates $inst
    }
}
foreach gate $memory_gates {
    set memory [gated_memory $gate]
    set box [$memory getBBox]
    lassign [center_of [[$memory findITerm clk] getBBox]] clock_x clock_y
    set width [expr {[[$gate getMaster] getWidth] / double($dbu)}]
    set space [expr {$macro_halo + 0.5}]
    if {[um $clock_x] - [$box xMin] < [$box xMax] - [um $clock_x]} {
        set x [expr {[$box xMin] / double($dbu) - $space - $width}]
    } else {
        set x [expr {[$box xMax] / double($dbu) + $space}]
    }
    $gate setLocation [um $x] [um $clock_y]
    $gate setPlacementStatus PLACED
    puts [format "core tree: gate %s beside %s at %.2f %.2f" [$gate getName] [$memory getName] $x $clock_y]
}

# ----------------------------------------------------------------------------
# Sinks of the top
# ----------------------------------------------------------------------------
# The SRAMs stay on the net and join the ungated tap, where the tree builder
# balances them with the flops. Hung on the nearest leaf after the tree, the
# SRAMs under the outer partitions lay 65 to 96 um from any leaf and came up
# to 200 ps late.
set top_sinks {}
foreach iterm [$core_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne $partition_master} {
        lappend top_sinks $iterm
    }
}

# ----------------------------------------------------------------------------
# Trunk along the south strip and north to the H
# ----------------------------------------------------------------------------
set trunk_cell  BUFx16f_ASAP7_75t_SL
set trunk_pitch 110.0

set root [add_clock_buffer clk_core_root $trunk_cell $core_net [expr {$pin_x + 1.0}] $pin_y]
set east_run [add_clock_run clk_core_east $trunk_cell [output_of $root] \
    [list $pin_x $pin_y] [list $trunk_x $pin_y] $trunk_pitch]
set north_run [add_clock_run clk_core_north $trunk_cell [output_of [lindex $east_run end]] \
    [list $trunk_x $pin_y] [list $trunk_x $h_y] $trunk_pitch]
set trunk [concat [list $root] $east_run $north_run]
set center [lindex $north_run end]

# ----------------------------------------------------------------------------
# H to the partitions
# ----------------------------------------------------------------------------
set west_arm [add_clock_run clk_core_hwest $trunk_cell [output_of $center] \
    [list $trunk_x $h_y] [list $arm_west $h_y] $trunk_pitch]
set east_arm [add_clock_run clk_core_heast $trunk_cell [output_of $center] \
    [list $trunk_x $h_y] [list $arm_east $h_y] $trunk_pitch]

set leaves {}
foreach inst $partitions x $leaf_x index {0 1 2 3} {
    set arm [expr {$index < 2 ? [lindex $west_arm end] : [lindex $east_arm end]}]
    set leaf [add_clock_buffer clk_core_part$index $trunk_cell [output_of $arm] $x $h_y]
    set pin [$inst findITerm core_clk]
    $pin disconnect
    $pin connect [output_of $leaf]
    lappend leaves $leaf
}
set h_tree [concat $west_arm $east_arm $leaves]

# ----------------------------------------------------------------------------
# Taps for the top's own registers
# ----------------------------------------------------------------------------
# Clock gates take a tap of their own, because the tree builder balances the
# registers behind a gate only against that gate's other registers. A
# memory's gate stays on the ungated tap, where its macro stood. So does
# the core_clk input of each clock mux, which clocks the fronthaul or ring
# registers in shift. Each tap buffer stands in the middle of its sinks and
# is fed from the trunk buffer nearest to it.
proc other_clock_port {inst} {
    global core_net
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq $core_net} {
            continue
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
    }
    return ""
}

set tap_groups [dict create direct {} gated {}]
foreach iterm $top_sinks {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst] && $inst ni $memory_gates} {
        dict lappend tap_groups gated $iterm
    } elseif {[[$iterm getMTerm] getName] in {CLK clk}} {
        dict lappend tap_groups direct $iterm
    } else {
        dict lappend tap_groups [other_clock_port $inst] $iterm
    }
}

set tap_cell BUFx12f_ASAP7_75t_L
set taps {}
dict for {group sinks} $tap_groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $sinks {
        lassign [center_of [[$iterm getInst] getBBox]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set sinks_x [expr {$sum_x / [llength $sinks]}]
    set sinks_y [expr {$sum_y / [llength $sinks]}]

    set source ""
    set best 1.0e9
    foreach inst $trunk {
        lassign [center_of [$inst getBBox]] x y
        set distance [expr {abs($x - $sinks_x) + abs($y - $sinks_y)}]
        if {$distance < $best} {
            set best $distance
            set source $inst
        }
    }
    set tap [add_clock_buffer clk_core_tap_$group $tap_cell [output_of $source] $sinks_x $sinks_y]
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect [output_of $tap]
    }
    dict set taps $group $tap
    puts [format "core tree: tap %s, %d sinks about %.1f %.1f, from %s" $group [llength $sinks] $sinks_x $sinks_y [$source getName]]
}

# ----------------------------------------------------------------------------
# Legal places for the designed buffers
# ----------------------------------------------------------------------------
set designed [concat $trunk $h_tree [dict values $taps]]
global_connect
detailed_placement
foreach inst $designed {
    $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst [concat $trunk $h_tree] {$inst getName}]

# Trunk and H nets at double width and spacing, which halves their resistance
create_ndr -name clock_trunk -width *2 -spacing *2
foreach inst [concat $trunk $h_tree] {
    assign_ndr -ndr clock_trunk -net [[output_of $inst] getName]
}

# ----------------------------------------------------------------------------
# Trees below the taps and of the other clocks
# ----------------------------------------------------------------------------
# Every clock gate's output is listed, or its registers get no tree. The
# fronthaul and ring trees start at their clock muxes, and each rx_clk
# port feeds its partition alone.
# A memory's gate drives its macro's clock pin alone, a few microns away, so
# its net gets no tree: a buffer there made the macro 41 ps later still.
set memory_nets [lmap gate $memory_gates {[$gate findITerm GCLK] getNet}]
set tree_nets {}
foreach tap [dict values $taps] {
    foreach net [gated_nets [output_of $tap]] {
        if {$net ni $memory_nets} {
            lappend tree_nets $net
        }
    }
}
foreach port {fh_clk ring_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
    set net [[$block findBTerm $port] getNet]
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} {
            lappend tree_nets {*}[gated_nets [output_of $inst]]
        }
    }
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-M7
foreach mode $scene_modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
# Options that only the router in use takes come from tools/tools.mk
estimate_parasitics -placement
set tree_options [expr {[info exists ::env(FLOW_CLOCK_TREE_OPTIONS)] ? $::env(FLOW_CLOCK_TREE_OPTIONS) : {}}]
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] \
    -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {*}$tree_options

# A port that reaches one partition pin gets no tree from the builder
foreach port {rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
    set net [[$block findBTerm $port] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
        insert_buffer -net $port -buffer_cell BUFx4f_ASAP7_75t_L -buffer_name clk_${port}_buffer -net_name clk_${port}_net
    }
}

# ----------------------------------------------------------------------------
# Gated branches evened out
# ----------------------------------------------------------------------------
# The tree builder balances the registers of each gate on their own, so the
# branches spread by over 100 ps. Every branch but the latest gets delay
# buffers ahead of its gate, one for each delay_unit by which it is early.
proc gates_below {net} {
    set gates {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            continue
        } elseif {[is_clock_gate $inst]} {
            lappend gates $inst
        } elseif {[is_clock_buffer $inst]} {
            lappend gates {*}[gates_below [output_of $inst]]
        }
    }
    return $gates
}

settle
set branches {}
foreach gate [gates_below [output_of [dict get $taps gated]]] {
    set pins [register_pins [[$gate findITerm GCLK] getNet]]
    if {[mean_arrival $pins func_SS] ne ""} {
        dict set branches [$gate getName]/CLK $pins
    }
}
for {set round 0} {$round < 3} {incr round} {
    set means [dict map {pin pins} $branches {mean_arrival $pins func_SS}]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set earliest [tcl::mathfunc::min {*}[dict values $means]]
    puts [format "core tree: gated branches from %.1f to %.1f ps" $earliest $latest]
    if {$latest - $earliest < $delay_unit} {
        break
    }
    dict for {pin mean} $means {
        add_delays $pin [expr {int(round(($latest - $mean) / $delay_unit))}]
    }
    settle
}

# ----------------------------------------------------------------------------
# Taps balanced to the partitions' registers
# ----------------------------------------------------------------------------
# A partition's registers see the clock at its pin plus the latency inside,
# which its view gives. A tap that is early gets delay buffers ahead of it,
# and one that is late is fed from an earlier trunk buffer while that helps.
set partition_names [lmap inst $partitions {$inst getName}]
set target [partition_arrival $partition_names SS]

dict for {group tap} $taps {
    set pins [register_pins [output_of $tap]]
    set scene [expr {$group in {direct gated} ? "func_SS" : "shift_SS"}]
    set input [$tap findITerm A]
    set source [lsearch $trunk [[[$input getNet] getFirstOutput] getInst]]
    set padded 0
    set last ""
    for {set round 0} {$round < 6} {incr round} {
        set arrival [mean_arrival $pins $scene]
        puts [format "core tree: tap %s from %s, mean register arrival %.1f ps, partitions %.1f ps" \
            $group [[lindex $trunk $source] getName] $arrival $target]
        set count [expr {int(round(($target - $arrival) / $delay_unit))}]
        if {$count > 0} {
            add_delays [$tap getName]/A $count
            set padded 1
        } elseif {$count < 0 && !$padded && $source > 0 && ($last eq "" || $arrival < $last)} {
            set last $arrival
            incr source -1
            $input disconnect
            $input connect [output_of [lindex $trunk $source]]
        } else {
            if {$count < 0 && $last ne "" && $arrival >= $last} {
                incr source
                $input disconnect
                $input connect [output_of [lindex $trunk $source]]
                settle
                set arrival [mean_arrival $pins $scene]
            }
            if {$count < 0} {
                puts [format "core tree: tap %s is %.1f ps late" $group [expr {$arrival - $target}]]
            }
            break
        }
        settle
    }
}
balance_memories settle

# ----------------------------------------------------------------------------
# Legal places for the new cells
# ----------------------------------------------------------------------------
check_placement -verbose
report_cts -out_file $build/trees.rpt
estimate_parasitics -placement
report_clock_latency
report_clock_skew

write_db $build/trees.odb
