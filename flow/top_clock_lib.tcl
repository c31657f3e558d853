# ============================================================================
# top_clock_lib.tcl
# Procedures for the top's clock trees and their balance
# ============================================================================

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set delay_cell BUFx4f_ASAP7_75t_L
set delay_unit 19.0

proc um {value} {
    global dbu
    return [expr {int(round($value * $dbu))}]
}

proc center_of {box} {
    global dbu
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc output_of {inst} {
    return [[$inst findITerm Y] getNet]
}

proc is_clock_gate {inst} {
    return [string match {ICG*} [[$inst getMaster] getName]]
}

proc is_clock_buffer {inst} {
    return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Sinks and arrival
# ----------------------------------------------------------------------------
# Register and SRAM clock pins below a net, through buffers, clock gates and
# clock muxes
proc register_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_clock_gate $inst]} {
            lappend pins {*}[register_pins [[$inst findITerm GCLK] getNet]]
        } elseif {[is_clock_buffer $inst]} {
            lappend pins {*}[register_pins [output_of $inst]]
        } elseif {[[$iterm getMTerm] getName] in {CLK clk}} {
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        } elseif {[$inst findITerm Y] ne "NULL"} {
            lappend pins {*}[register_pins [output_of $inst]]
        }
    }
    return $pins
}

# Arrival of core_clk at a pin in one scene, midway between early and late.
# Registers behind a gate that never opens have none.
proc core_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc mean_arrival {pins scene} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrival [core_arrival $pin $scene]
        if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    return [expr {$count ? $total / $count : ""}]
}

# Clock latency inside the partition to its earliest and latest register,
# from the clock tree arcs of its view at the given slew on core_clk
proc view_latency {corner slew} {
    set channel [open $::env(FLOW_PARTITION_LIB_$corner)]
    set text [read $channel]
    close $channel
    set start [string first {pin("core_clk")} $text]
    set found {}
    foreach kind {min max} {
        set arc [string first "timing_type : ${kind}_clock_tree_path;" $text $start]
        regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
        set values [split $values ,]
        set value [lindex $values 0]
        if {$template ne "scalar"} {
            set definition [string first "lu_table_template($template)" $text]
            regexp -start $definition {index_1\("([^"]*)"\)} $text -> index
            set index [split $index ,]
            for {set i 1} {$i < [llength $index]} {incr i} {
                set low [lindex $index [expr {$i - 1}]]
                set high [lindex $index $i]
                if {$slew <= $high || $i == [llength $index] - 1} {
                    set share [expr {($slew - $low) / ($high - $low)}]
                    set before [lindex $values [expr {$i - 1}]]
                    set value [expr {$before + $share * ([lindex $values $i] - $before)}]
                    break
                }
            }
        }
        lappend found $value
    }
    return $found
}

# Mean arrival at the partitions' registers in one functional scene: the
# arrival at each core_clk pin plus the mean latency inside
proc partition_arrival {partitions corner} {
    set total 0.0
    foreach name $partitions {
        set pin [get_pins $name/core_clk]
        lassign [view_latency $corner [get_property $pin slew_max_rise]] first last
        set total [expr {$total + [core_arrival $pin func_$corner] + ($first + $last) / 2.0}]
    }
    return [expr {$total / [llength $partitions]}]
}

# ----------------------------------------------------------------------------
# Delay buffers
# ----------------------------------------------------------------------------
proc add_delays {pin count} {
    global delay_cell
    set inst [[ord::get_db_block] findInst [file dirname $pin]]
    lassign [center_of [[$inst findITerm [file tail $pin]] getBBox]] x y
    for {set step 0} {$step < $count} {incr step} {
        insert_buffer -load_pins [list $pin] -buffer_cell $delay_cell \
            -buffer_name clk_core_delay -net_name clk_core_delay_net -location [list $x $y]
    }
    if {$count > 0} {
        set_dont_touch [get_cells clk_core_delay*]
    }
}

# The delay buffers that drive a pin, nearest first
proc delays_before {pin} {
    set block [ord::get_db_block]
    set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
    set chain {}
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match clk_core_delay* [[$driver getInst] getName]]} {
            break
        }
        lappend chain [[$driver getInst] getName]
        set iterm [[$driver getInst] findITerm A]
    }
    return $chain
}

proc remove_delays {pin count} {
    set chain [lrange [delays_before $pin] 0 [expr {$count - 1}]]
    if {[llength $chain]} {
        unset_dont_touch $chain
        remove_buffers $chain
    }
    return [llength $chain]
}

# Delay buffers take legal places before the tree is timed again
proc settle {} {
    detailed_placement
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# Each tap of the trunk is brought to the partitions' register arrival, by
# delay buffers ahead of it, in the scene whose clock its registers take.
# update is the command that times the tree again.
proc balance_taps {partitions update} {
    global delay_unit
    set target [partition_arrival $partitions SS]
    foreach tap [get_cells clk_core_tap_*] {
        set name [get_full_name $tap]
        set pins [register_pins [output_of [[ord::get_db_block] findInst $name]]]
        set scene [expr {[regexp {_(direct|gated)$} $name] ? "func_SS" : "shift_SS"}]
        set arrival [mean_arrival $pins $scene]
        set count [expr {int(round(($target - $arrival) / $delay_unit))}]
        puts [format "core tree: %s, mean register arrival %.1f ps, partitions %.1f ps, %+d delays" \
            $name $arrival $target $count]
        if {$count > 0} {
            add_delays $name/A $count
        } elseif {$count < 0 && [remove_delays $name/A [expr {-$count}]] < -$count} {
            puts "core tree: $name is late with no delay left to take out"
        }
    }
    {*}$update
}

# Each SRAM that is early against the flops of the ungated tap gets delay
# buffers of its own.
proc balance_memories {update} {
    global delay_unit
    set flops {}
    set memories {}
    foreach pin [register_pins [output_of [[ord::get_db_block] findInst clk_core_tap_direct]]] {
        if {[string match fakeram* [get_property [get_cells [file dirname $pin]] ref_name]]} {
            lappend memories $pin
        } else {
            lappend flops $pin
        }
    }
    set mean [mean_arrival $flops func_SS]
    foreach pin $memories {
        set arrival [core_arrival $pin func_SS]
        set count [expr {int(round(($mean - $arrival) / $delay_unit))}]
        if {$count > 0} {
            puts [format "core tree: %s at %.1f ps against %.1f ps, %d delays" $pin $arrival $mean $count]
            add_delays $pin $count
        }
    }
    {*}$update
}
