# ============================================================================
# top_clocks.tcl
# Top clock arrival, insertion and skew at SS, TT and FF
# ============================================================================

set from_stage $::env(FLOW_CLOCK_STAGE)
set corners {SS TT FF}
set scene_modes {func}
set ::clock_tree_built 1
source flow/top_load.tcl

set block [ord::get_db_block]
source flow/top_clock_lib.tcl
set spef $build/$from_stage.spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-$max_routing_layer
    estimate_parasitics -placement
}

# Early and late arrival of a clock's rising edge at a pin in one scene
proc arrival {pin clock scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

proc summary {times} {
    set times [lsort -real $times]
    set total [tcl::mathop::+ {*}$times]
    return [list [lindex $times 0] [expr {$total / [llength $times]}] [lindex $times end]]
}

# ----------------------------------------------------------------------------
# Sinks by kind
# ----------------------------------------------------------------------------
set flops {}
set memories {}
set partitions {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [$pin instance]
    set ref [get_property $inst ref_name]
    if {$ref eq $partition_master} {
        continue
    } elseif {[string match fakeram* $ref]} {
        lappend memories [get_full_name $pin]
    } else {
        lappend flops [get_full_name $pin]
    }
}
foreach inst [get_cells -filter "ref_name == $partition_master" *] {
    lappend partitions [get_full_name $inst]/core_clk
}

proc top_pins {clock} {
    global partition_master
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [$pin instance] ref_name] ne $partition_master} {
            lappend pins [get_full_name $pin]
        }
    }
    return $pins
}
set fronthaul [top_pins fh_clk]
set ring [top_pins ring_clk]

# ----------------------------------------------------------------------------
# Arrival at each corner
# ----------------------------------------------------------------------------
# Times are the midpoint of early and late arrival, so they leave out the
# derates, and the insertion delay is the latest late arrival.
set report [open $build/clocks_$from_stage.txt w]
puts $report [format "%-6s %-9s %-22s %5s %8s %8s %8s %8s" corner clock sinks count earliest mean latest spread]

proc row {report corner clock kind times} {
    lassign [summary $times] low mean high
    puts $report [format "%-6s %-9s %-22s %5d %8.1f %8.1f %8.1f %8.1f" \
        $corner $clock $kind [llength $times] $low $mean $high [expr {$high - $low}]]
}

set insertion_limit 595.0
set level_limit     80.0
set flat_limit      100.0
set failures {}

foreach corner $corners {
    set scene func_$corner
    set top {}
    set latest 0.0
    foreach group [list $flops $memories] kind {flops memories} {
        set times {}
        foreach pin $group {
            set pair [arrival $pin core_clk $scene]
            if {$pair eq ""} {
                continue
            }
            lassign $pair early late
            lappend times [expr {($early + $late) / 2.0}]
            set latest [expr {max($latest, $late)}]
        }
        row $report $corner core_clk $kind $times
        lappend top {*}$times
    }
    row $report $corner core_clk "top level" $top
    lassign [summary $top] low mean high
    if {$high - $low > $level_limit} {
        lappend failures [format "%s top-level skew %.1f ps over %.0f" $corner [expr {$high - $low}] $level_limit]
    }

    # A partition's registers see the clock at its pin plus the latency
    # inside, from the earliest to the latest, as its view gives it.
    set pins {}
    set inside {}
    foreach pin $partitions {
        lassign [arrival $pin core_clk $scene] early late
        set middle [expr {($early + $late) / 2.0}]
        lassign [view_latency $corner [get_property [get_pins $pin] slew_max_rise]] first last
        lappend pins $middle
        lappend inside [expr {$middle + $first}] [expr {$middle + $last}]
        set latest [expr {max($latest, $late + $last)}]
    }
    row $report $corner core_clk "partition pins" $pins
    row $report $corner core_clk "partition registers" $inside
    row $report $corner core_clk "flat" [concat $top $inside]
    lassign [summary [concat $top $inside]] low mean high
    if {$high - $low > $flat_limit} {
        lappend failures [format "%s flat skew %.1f ps over %.0f" $corner [expr {$high - $low}] $flat_limit]
    }
    puts $report [format "%-6s %-9s %-22s %5s %8s %8s %8.1f" $corner core_clk insertion "" "" "" $latest]
    if {$latest > $insertion_limit} {
        lappend failures [format "%s insertion %.1f ps over %.0f" $corner $latest $insertion_limit]
    }

    foreach group [list $fronthaul $ring] clock {fh_clk ring_clk} {
        set times {}
        foreach pin $group {
            set pair [arrival $pin $clock $scene]
            if {$pair ne ""} {
                lappend times [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
            }
        }
        row $report $corner $clock registers $times
    }
}
foreach failure $failures {
    puts $report "FAIL $failure"
}
close $report

set channel [open $build/clocks_$from_stage.txt]
puts [read $channel]
close $channel
if {[llength $failures]} {
    exit 1
}
