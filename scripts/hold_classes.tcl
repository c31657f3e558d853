# ============================================================================
# hold_classes.tcl
# Hold-fix cells by the endpoints that they serve
# ============================================================================

set stage $::env(CHECK_STAGE)
set out   $::env(CHECK_OUT)
set level $::env(FLOW_LEVEL)
set label "$level $stage"

if {![file exists $::env(FLOW_BUILD)/$stage.odb]} {
    puts "FAIL hold_classes $label: cannot run: no database $::env(FLOW_BUILD)/$stage.odb"
    exit 1
}

# ----------------------------------------------------------------------------
# Design, both modes at SS, TT and FF
# ----------------------------------------------------------------------------
set from_stage $stage
set ::clock_tree_built 1
if {$level eq "dmp_top"} {
    set corners {SS TT FF}
    source flow/top_load.tcl
} else {
    source flow/load.tcl
    set scene_corners {SS TT FF}
    source flow/scenes.tcl
}

if {[file exists $build/$stage.spef]} {
    read_spef $build/$stage.spef
    set parasitics "extracted ($stage.spef)"
} elseif {$stage eq "global_route" && [file exists $build/global_route.guide]} {
    read_guides $build/global_route.guide
    estimate_parasitics -global_routing
    set parasitics "estimated from the global routes"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set scenes [lmap scene [sta::scenes] {$scene name}]

# ----------------------------------------------------------------------------
# Hold-fix cells and the standard-cell area
# ----------------------------------------------------------------------------
# The census follows the hold-fix area check: fill, decaps, taps and spare
# cells are left out, and hold cells are those that a repair named
# hold_fix_<stage>_<n>.
set cell_area 0.0
set hold_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold(?:_fix_([a-z]+)_)?[0-9]+$} [$inst getName] -> repair]} {
        lappend hold_cells [list $inst $area [expr {$repair eq "" ? "unnamed" : $repair}]]
    }
}

# ----------------------------------------------------------------------------
# Endpoints reached by each hold cell
# ----------------------------------------------------------------------------
# The fanout is followed through combinational cells to the first timing
# check: a register or latch, a clock gate, a macro or partition pin, or an
# output port.
proc is_sequential {master} {
    return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]
}

proc endpoints_of {inst} {
    set found {}
    set seen [dict create]
    set queue [list $inst]
    while {[llength $queue] && [llength $found] < 200} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    lappend found [$bterm getName]
                }
            }
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} {
                    continue
                }
                set next [$load getInst]
                set master [$next getMaster]
                if {[$master isBlock] || [is_sequential $master]} {
                    lappend found "[$next getName]/[[$load getMTerm] getName]"
                } elseif {![dict exists $seen [$next getName]]} {
                    dict set seen [$next getName] 1
                    lappend queue $next
                }
            }
        }
    }
    return [lsort -unique $found]
}

set cell_endpoints [dict create]
set all_endpoints [dict create]
foreach entry $hold_cells {
    set inst [lindex $entry 0]
    set reached [endpoints_of $inst]
    dict set cell_endpoints [$inst getName] $reached
    foreach endpoint $reached {
        dict set all_endpoints $endpoint 1
    }
}

# ----------------------------------------------------------------------------
# Hold slack of every endpoint in each scene
# ----------------------------------------------------------------------------
proc endpoint_object {name} {
    if {[string first / $name] >= 0} {
        return [get_pins $name]
    }
    return [get_ports $name]
}

# Timing names lack the escapes of database names, so both are kept.
set objects {}
dict for {endpoint unused} $all_endpoints {
    set object [endpoint_object $endpoint]
    if {[llength $object]} {
        lappend objects $object
        dict set all_endpoints $endpoint [get_full_name $object]
    }
}

# slack: endpoint -> scene -> {slack startpoint start_clock end_clock}
set slack [dict create]
foreach scene $scenes {
    if {![llength $objects]} {
        break
    }
    foreach path [find_timing_paths -path_delay min -to $objects -scenes $scene \
            -endpoint_path_count 1 -group_path_count 1000000] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set start [get_property $path startpoint]
        set start_clock [get_property $path startpoint_clock]
        set end_clock [get_property $path endpoint_clock]
        dict set slack $endpoint $scene [list [get_property $path slack] [get_full_name $start] \
            [expr {$start_clock eq "" ? "" : [get_name $start_clock]}] \
            [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]]
    }
}

# The scene with the least hold slack is the one that the cells fix, since
# repair stops once every scene holds its margin. Scan inputs are checked
# alike in both modes, and a tie goes to shift, where they are used.
proc driving_scene {endpoint} {
    global slack all_endpoints
    set name [dict get $all_endpoints $endpoint]
    if {![dict exists $slack $name]} {
        return {"" "" "" "" ""}
    }
    set favoured [expr {[regexp {/(SI|SE|scan_in\[[0-9]+\]|scan_en)$} $endpoint] ? "shift" : "func"}]
    set best ""
    dict for {scene entry} [dict get $slack $name] {
        set value [lindex $entry 0]
        if {$best eq "" || $value < [lindex $best 1] - 0.05 ||
                ($value < [lindex $best 1] + 0.05 && [string match $favoured* $scene])} {
            set best [concat [list $scene] $entry]
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Classes of endpoints
# ----------------------------------------------------------------------------
proc pin_group {pin} {
    regexp {^([a-z]+)} $pin -> prefix
    return "${prefix}_*"
}

proc classify {endpoint start start_clock end_clock} {
    global block
    if {[string first / $endpoint] < 0} {
        return [expr {[string match scan_out* $endpoint] ? "scan and lockup, shift" : "output ports"}]
    }
    set inst [$block findInst [file dirname $endpoint]]
    set pin [file tail $endpoint]
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128"} {
        return "estimate macro inputs"
    }
    if {$master eq "fakeram_256x64"} {
        return "weight macro inputs"
    }
    if {[[$inst getMaster] isBlock]} {
        if {[regexp {^(scan_in|scan_en|test_mode)} $pin]} {
            return "scan and lockup, shift"
        }
        if {[string match *rst_n* $pin]} {
            return "crossings and resets"
        }
        return "into partitions [pin_group $pin]"
    }
    if {$pin in {SI SE} || [regexp {^(DLL|DHL)} $master]} {
        return "scan and lockup, shift"
    }
    if {$pin in {RESETN SETN} || [regexp {sync} [$inst getName]]} {
        return "crossings and resets"
    }
    if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} {
        return "crossings and resets"
    }
    if {[regexp {^(u_part\d+)/(.+)$} $start -> partition start_pin]} {
        if {[string match scan_out* $start_pin]} {
            return "scan and lockup, shift"
        }
        return "from partitions [pin_group $start_pin]"
    }
    if {[string first / $start] < 0 && $start ne ""} {
        return [expr {[string match scan_in* $start] ? "scan and lockup, shift" : "input ports"}]
    }
    set start_inst [$block findInst [file dirname $start]]
    if {$start_inst ne "NULL" && [string match fakeram* [[$start_inst getMaster] getName]]} {
        return "macro outputs to registers"
    }
    return "other registers"
}

# Each endpoint's class and driving scene, then each cell's: a cell that
# reaches several endpoints is charged to the one with the least slack.
set endpoint_class [dict create]
dict for {endpoint unused} $all_endpoints {
    lassign [driving_scene $endpoint] scene value start start_clock end_clock
    dict set endpoint_class $endpoint [list [classify $endpoint $start $start_clock $end_clock] $scene $value $start]
}

set classes [dict create]
set repairs {}
foreach entry $hold_cells {
    lassign $entry inst area repair
    if {$repair ni $repairs} {
        lappend repairs $repair
    }
    set chosen ""
    foreach endpoint [dict get $cell_endpoints [$inst getName]] {
        set info [dict get $endpoint_class $endpoint]
        if {$chosen eq "" || ([lindex $info 2] ne "" && ([lindex $chosen 3] eq "" || [lindex $info 2] < [lindex $chosen 3]))} {
            set chosen [concat [list $endpoint] $info]
        }
    }
    if {$chosen eq ""} {
        set chosen [list "" "no endpoint" "" "" ""]
    }
    lassign $chosen endpoint class scene value start
    dict lappend classes $class [list [$inst getName] $area $repair $endpoint $scene $value $start]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
proc share {area} {
    global cell_area
    return [expr {100.0 * $area / $cell_area}]
}

set hold_area 0.0
foreach entry $hold_cells {
    set hold_area [expr {$hold_area + [lindex $entry 1]}]
}

# Every class of the level is listed, those without cells too.
if {$level eq "dmp_top"} {
    set listed {
        "estimate macro inputs" "weight macro inputs"
        "into partitions est_*" "into partitions sched_*" "into partitions rx_*"
        "into partitions ring_*" "into partitions part_*"
        "from partitions ps_*" "from partitions smp_*" "from partitions est_*" "from partitions ring_*"
        "scan and lockup, shift" "crossings and resets" "input ports" "output ports"
        "macro outputs to registers" "other registers"
    }
} else {
    set listed {
        "input ports" "output ports" "scan and lockup, shift" "crossings and resets" "other registers"
    }
}
foreach class $listed {
    if {![dict exists $classes $class]} {
        dict set classes $class {}
    }
}

set rows {}
dict for {class members} $classes {
    set area 0.0
    set endpoints [dict create]
    set by_scene [dict create]
    set by_repair [dict create]
    set worst ""
    foreach member $members {
        lassign $member name cell_size repair endpoint scene value
        set area [expr {$area + $cell_size}]
        dict set endpoints $endpoint 1
        dict incr by_scene [expr {$scene eq "" ? "none" : $scene}]
        dict incr by_repair $repair
        if {$value ne "" && ($worst eq "" || $value < $worst)} {
            set worst $value
        }
    }
    set scene_text [join [lmap {scene count} [lsort -stride 2 -index 1 -integer -decreasing $by_scene] {format "%s %d" $scene $count}] ", "]
    set repair_text [join [lmap repair $repairs {expr {[dict exists $by_repair $repair] ? [dict get $by_repair $repair] : 0}}] " / "]
    lappend rows [list $class [llength $members] $area [dict size $endpoints] $repair_text \
        [expr {$worst eq "" ? "-" : [format "%.1f" $worst]}] $scene_text]
}
set rows [lsort -integer -decreasing -index 1 $rows]

set channel [open $out w]
puts $channel "Hold-fix cells of $label by endpoint class"
puts $channel "Parasitics $parasitics, scenes [join $scenes {, }]"
puts $channel [format "%d hold-fix cells, %.1f of %.1f um2 of standard cells, %.2f%%" \
    [llength $hold_cells] $hold_area $cell_area [share $hold_area]]
puts $channel ""
puts $channel "A cell is charged to the endpoint with the least hold slack in its fanout. The"
puts $channel "driving scene is the one where that endpoint has the least hold slack now."
puts $channel "Cells are split by repair as [join $repairs { / }]."
puts $channel ""
set format "%-34s %6s %8s %6s %6s  %-18s %8s  %s"
puts $channel [format $format Class Cells um2 Share Ends "By repair" "Hold ps" "Driving scenes"]
puts $channel [string repeat - 120]
foreach row $rows {
    lassign $row class count area endpoints repair_text worst scene_text
    puts $channel [format $format $class $count [format %.1f $area] [format %.2f%% [share $area]] \
        $endpoints $repair_text $worst $scene_text]
}
puts $channel [string repeat - 120]
puts $channel [format $format "All" [llength $hold_cells] [format %.1f $hold_area] \
    [format %.2f%% [share $hold_area]] [dict size $all_endpoints] "" "" ""]
close $channel

# ----------------------------------------------------------------------------
# Endpoint list
# ----------------------------------------------------------------------------
# One line per endpoint that got cells, worst first, for reading paths.
set lines {}
dict for {class members} $classes {
    set counts [dict create]
    foreach member $members {
        lassign $member name cell_size repair endpoint scene value start
        dict incr counts $endpoint
        dict set about $endpoint [list $scene $value $start]
    }
    dict for {endpoint count} $counts {
        lassign [dict get $about $endpoint] scene value start
        lappend lines [list $class $endpoint $count $scene [expr {$value eq "" ? 1e9 : $value}] $start]
    }
}
set channel [open [file rootname $out].endpoints.txt w]
foreach line [lsort -real -index 4 $lines] {
    lassign $line class endpoint count scene value start
    puts $channel [format "%-34s %4d  %-9s %8.1f  %s  from %s" $class $count $scene $value $endpoint $start]
}
close $channel

set text [open $out]
puts [read $text]
close $text
puts [format "NOTE hold_classes %s: %d cells in %d classes, %.2f%% of the standard-cell area" \
    $label [llength $hold_cells] [dict size $classes] [share $hold_area]]
