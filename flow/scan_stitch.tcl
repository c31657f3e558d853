# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by placement
# ============================================================================

set from_stage global_place
source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
    return [string match {SDF[HL]x*} [master_of $inst]]
}

proc output_net {inst pin} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Clock tree of each scan flip-flop
# ----------------------------------------------------------------------------
# The tree is named after the port or clock mux that feeds it, found by
# walking back through buffers, inverters and clock gates.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [$net getName]
        }
        set cell [$driver getInst]
        set master [master_of $cell]
        if {[string match {ICG*} $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return [$cell getName]
        }
    }
    return [$net getName]
}

# ----------------------------------------------------------------------------
# Synchronizer chains
# ----------------------------------------------------------------------------
# Every stage of a synchronizer but the last must feed the next stage and
# nothing else, so a synchronizer is stitched as one unit in its own order
# and never ends a chain before its last stage.
proc matches_any {inst patterns} {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc next_stage {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_flop $load] && $pin eq "D"} {
            return $load
        }
        if {[regexp {^(BUF|INV|HB)} [master_of $load]] && $pin eq "A"} {
            foreach far [[[$load findITerm Y] getNet] getITerms] {
                set far_inst [$far getInst]
                if {[is_scan_flop $far_inst] && [[$far getMTerm] getName] eq "D"} {
                    return $far_inst
                }
            }
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Units in each tree, ordered by place
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        lappend flops $inst
    }
}

set in_unit {}
set units {}
foreach inst $flops {
    if {![matches_any $inst $sync_first_stage]} {
        continue
    }
    set unit [list $inst]
    set next [next_stage $inst]
    while {$next ne "" && [matches_any $next $sync_stage] && [lsearch -exact $unit $next] < 0} {
        lappend unit $next
        set next [next_stage $next]
    }
    foreach member $unit {
        dict set in_unit [$member getName] 1
    }
    lappend units $unit
}
foreach inst $flops {
    if {![dict exists $in_unit [$inst getName]]} {
        lappend units [list $inst]
    }
}

# Rows of units are 5.4 um bands, walked in alternate directions, so that
# neighbours in a chain are neighbours on the die.
set band 5400
set by_tree {}
foreach unit $units {
    set head [lindex $unit 0]
    lassign [$head getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend by_tree [clock_root $head] [list $row $key $unit]
}

# The core tree stands between the others, so that every lockup latch joins
# core_clk to one other clock and its path is a crossing that the
# constraints already bound.
set others [lsort [lsearch -all -inline -not -exact [dict keys $by_tree] core_clk]]
set trees [concat [lrange $others 0 0] [lsearch -all -inline -exact [dict keys $by_tree] core_clk] [lrange $others 1 end]]

set ordered {}
foreach tree $trees {
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $by_tree $tree]]] {
        set position 0
        foreach inst [lindex $entry 2] {
            lappend ordered [list $tree $inst $position]
            incr position
        }
    }
}

# ----------------------------------------------------------------------------
# Chains of equal length
# ----------------------------------------------------------------------------
set total [llength $ordered]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $scan_chains}]
    set members [lrange $ordered $start [expr {$end - 1}]]

    # A chain must not end inside a synchronizer, so it takes the remaining
    # stages along from the next chain.
    while {$end < $total && [matches_any [lindex $members end 1] $sync_stage] &&
           [lindex $ordered $end 2] > 0} {
        lappend members [lindex $ordered $end]
        incr end
    }
    lappend chains $members
    set start $end
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set lockup_count 0
set record [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port_index [expr {$scan_port_base + $chain}]

    set in_bterm [$block findBTerm "$scan_in_port\[$port_index\]"]
    set in_net [$in_bterm getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "$scan_in_port\[$port_index\]"]
        $in_bterm connect $in_net
    }

    set previous_net $in_net
    set previous_tree ""
    set previous_inst ""
    set names {}
    foreach member [lindex $chains $chain] {
        lassign $member tree inst position
        if {$previous_inst ne "" && $tree ne $previous_tree} {
            # Lockup latch, clocked by the launching flip-flop's own clock,
            # holds its bit through the high phase where the trees differ.
            set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_$lockup_count"]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            set latch_net [odb::dbNet_create $block "scan_lockup_${lockup_count}_q"]
            [$latch findITerm Q] connect $latch_net
            $latch setLocation {*}[$previous_inst getLocation]
            $latch setPlacementStatus PLACED
            lappend names "lockup:[$latch getName]"
            set previous_net $latch_net
            incr lockup_count
        }
        [$inst findITerm SI] connect $previous_net
        set previous_net [output_net $inst QN]
        set previous_tree $tree
        set previous_inst $inst
        lappend names "$tree:[$inst getName]"
    }

    # Scan output, held low by scan_en outside shift
    set out_bterm [$block findBTerm "$scan_out_port\[$port_index\]"]
    set out_net [$out_bterm getNet]
    foreach iterm [$out_net getITerms] {
        set driver [$iterm getInst]
        if {[string match {TIE*} [master_of $driver]]} {
            odb::dbInst_destroy $driver
        }
    }
    set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate] "scan_out_gate_$port_index"]
    [$gate findITerm A] connect $previous_net
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $out_net
    $gate setLocation {*}[$previous_inst getLocation]
    $gate setPlacementStatus PLACED

    puts $record "chain $port_index [llength [lindex $chains $chain]] $names"
}
close $record

global_connect
puts "scan_stitch: $total flip-flops in $scan_chains chains, $lockup_count lockup latches"

write_db $build/scan_stitch.odb
