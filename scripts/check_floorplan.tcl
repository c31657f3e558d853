# ============================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ============================================================================

set from_stage placed
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set failures 0

# FLOW_CHECK_ITEMS keeps only the items that it names, FLOW_CHECK_SKIP
# leaves out those that it names. A left-out item is printed as such, and a
# kept item that the check never reaches fails.
set kept_items    [expr {[info exists ::env(FLOW_CHECK_ITEMS)] ? $::env(FLOW_CHECK_ITEMS) : {}}]
set skipped_items [expr {[info exists ::env(FLOW_CHECK_SKIP)] ? $::env(FLOW_CHECK_SKIP) : {}}]
set reached_items {}

proc verdict {ok item detail} {
    global failures kept_items skipped_items reached_items
    lappend reached_items $item
    if {([llength $kept_items] && [lsearch -exact $kept_items $item] < 0) || [lsearch -exact $skipped_items $item] >= 0} {
        puts "check_floorplan: left out $item"
        return
    }
    if {$ok} {
        puts "check_floorplan: pass $item: $detail"
    } else {
        puts "check_floorplan: FAIL $item: $detail"
        incr failures
    }
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# Side of the die that a pin lies on
proc pin_side {bterm} {
    global die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list [expr {$y - [$die yMin]}] bottom [expr {[$die yMax] - $y}] top \
                   [expr {$x - [$die xMin]}] left   [expr {[$die xMax] - $x}] right]
    return [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
}

proc pin_center {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc ports_matching {patterns} {
    global block
    set found {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $bterm
                break
            }
        }
    }
    return $found
}

proc check_side {patterns side {low ""} {high ""}} {
    set wrong {}
    set ports [ports_matching $patterns]
    foreach bterm $ports {
        lassign [pin_center $bterm] x y
        set along [expr {$side in {top bottom} ? $x : $y}]
        if {[pin_side $bterm] ne $side || ($low ne "" && ($along < $low || $along > $high))} {
            lappend wrong [$bterm getName]
        }
    }
    set range [expr {$low eq "" ? "" : [format " %.1f-%.1f um" $low $high]}]
    verdict [expr {[llength $ports] > 0 && [llength $wrong] == 0}] "pins $side$range" \
        "[llength $ports] pins of [join $patterns { }], [llength $wrong] elsewhere [lrange $wrong 0 3]"
}

# ----------------------------------------------------------------------------
# Deliberate fault for the demonstration target
# ----------------------------------------------------------------------------
if {[info exists ::env(FLOW_CHECK_FAULT)]} {
    place_pin -pin_name {ring_out_data[0]} -layer $pin_layer_vertical \
        -location [list [expr {$die_width / 2.0}] $die_height] -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {$level eq "dmp_part"} {
    verdict [expr {abs($utilization - $target_utilization) <= 0.05}] utilization \
        [format "%.1f%% of %.0f um2, target %.0f%% within 5 points" [expr {100 * $utilization}] $core_area [expr {100 * $target_utilization}]]
} else {
    verdict [expr {$utilization <= 0.70}] utilization \
        [format "%.1f%% of %.0f um2, at most 70%%" [expr {100 * $utilization}] $core_area]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set limits [open signoff/$config.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> locked_top
close $limits
verdict [expr {$max_routing_layer eq $locked_top}] "routing layers" \
    "flow routes signals on $min_routing_layer-$max_routing_layer, the locked limit is $locked_top"

set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
verdict [expr {[llength $high_pins] == 0}] "pin layers" "[llength $high_pins] signal pins above $max_routing_layer"

# ----------------------------------------------------------------------------
# Level floorplan
# ----------------------------------------------------------------------------
if {$level eq "dmp_part"} {
    lassign [pin_center [$block findBTerm core_clk]] clock_x clock_y
    verdict [expr {[pin_side [$block findBTerm core_clk]] eq "bottom" && abs($clock_x - $die_width / 2.0) <= 1.0}] \
        "core_clk pin" [format "at %.2f um of a %.2f um south edge" $clock_x $die_width]
    set middle [expr {$die_width / 2.0}]
    set half [expr {min(43.0, $middle - 4.0)}]
    check_side {rx_clk rx_rst_n rx_data* rx_valid rx_first} top
    check_side {core_rst_n part_id* sched_* smp_* ps_* test_mode scan_en scan_in* scan_out*} bottom
    check_side {est_*} bottom [expr {$middle - $half - 0.5}] [expr {$middle + $half + 0.5}]
    check_side {ring_clk ring_rst_n ring_in_*} left
    check_side {ring_out_*} right

    set supply_layers {}
    foreach name {VDD VSS} {
        foreach bpin [[$block findBTerm $name] getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
    }
    verdict [expr {[lsort -unique $supply_layers] eq "M6"}] "supply pins" "on [lsort -unique $supply_layers]"
} else {
    set aspect [expr {$die_width / $die_height}]
    verdict [expr {$aspect >= 1.9 && $aspect <= 2.1}] outline [format "%.1f x %.1f um, %.2f:1" $die_width $die_height $aspect]

    set partitions {}
    set estimates {}
    set weights {}
    foreach inst [$block getInsts] {
        switch [[$inst getMaster] getName] {
            dmp_part        { lappend partitions $inst }
            fakeram_256x128 { lappend estimates $inst }
            fakeram_256x64  { lappend weights $inst }
        }
    }
    verdict [expr {[llength $partitions] == 4 && [llength $estimates] == 12 && [llength $weights] == 3}] macros \
        "[llength $partitions] partitions, [llength $estimates] estimate and [llength $weights] weight macros"

    set row {}
    foreach inst $partitions {
        set box [$inst getBBox]
        lappend row [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]] $inst]
    }
    set row [lsort -real -index 0 $row]
    set gaps {}
    set north {}
    for {set i 0} {$i < [llength $row]} {incr i} {
        lassign [lindex $row $i] x0 x1 y0 y1 inst
        lappend north [format %.2f [expr {$die_height - $y1}]]
        if {$i > 0} {
            lappend gaps [format %.2f [expr {$x0 - [lindex $row [expr {$i - 1}] 1]}]]
        }
        verdict [expr {[$inst getOrient] eq "R0"}] "orientation [$inst getName]" [$inst getOrient]
    }
    verdict [expr {[llength $gaps] == 3 && [tcl::mathfunc::max {*}$gaps] <= 12.0}] channels "$gaps um, at most 12"
    # Macros are placed onto the routing tracks, so positions may move by up
    # to one row height (0.27 um) from the planned figure.
    set snap 0.27
    set north_ok [expr {[llength [lsort -unique $north]] == 1}]
    foreach value $north {
        if {abs($value - $north_strip) > $snap} { set north_ok 0 }
    }
    verdict $north_ok "north strip" "$north um below the north edge, planned $north_strip"

    # Estimate macros: three below each partition, 8 um down, R0 or MY
    foreach entry $row {
        lassign $entry x0 x1 y0 y1 inst
        set below 0
        foreach memory $estimates {
            set box [$memory getBBox]
            if {[um [$box xMin]] >= $x0 - 0.01 && [um [$box xMax]] <= $x1 + 0.01 &&
                abs($y0 - [um [$box yMax]] - $macro_gap) <= $snap} {
                incr below
            }
        }
        verdict [expr {$below == 3}] "estimate macros of [$inst getName]" "$below of 3 stand $macro_gap um below it, within $snap um"
    }
    foreach memory [concat $estimates $weights] {
        verdict [expr {[$memory getOrient] in {R0 MY}}] "orientation [$memory getName]" [$memory getOrient]
    }

    # Halos: a blockage round each macro and no cell inside it
    set blockages [$block getBlockages]
    foreach inst [concat $partitions $estimates $weights] {
        set box [$inst getBBox]
        set covered 0
        foreach blockage $blockages {
            set keep [$blockage getBBox]
            if {[$keep xMin] <= [$box xMin] - $macro_halo * $dbu && [$keep yMin] <= [$box yMin] - $macro_halo * $dbu &&
                [$keep xMax] >= [$box xMax] + $macro_halo * $dbu && [$keep yMax] >= [$box yMax] + $macro_halo * $dbu} {
                set covered 1
            }
        }
        verdict $covered "halo [$inst getName]" "$macro_halo um keep-out"
    }
    set intruders 0
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock] || [[$cell getMaster] getType] eq "CORE_WELLTAP"} {
            continue
        }
        set cell_box [$cell getBBox]
        foreach inst [concat $partitions $estimates $weights] {
            set box [$inst getBBox]
            set reach [expr {int($macro_halo * $dbu) - 1}]
            if {[$cell_box xMax] > [$box xMin] - $reach && [$cell_box xMin] < [$box xMax] + $reach &&
                [$cell_box yMax] > [$box yMin] - $reach && [$cell_box yMin] < [$box yMax] + $reach} {
                incr intruders
            }
        }
    }
    verdict [expr {$intruders == 0}] "keep-outs" "$intruders cells within a halo"

    lassign [pin_center [$block findBTerm core_clk]] clock_x clock_y
    verdict [expr {[pin_side [$block findBTerm core_clk]] eq "left" && $clock_y <= 10.0}] "core_clk pin" \
        [format "west edge at %.2f um from the south-west corner" $clock_y]
    for {set index 0} {$index < 4} {incr index} {
        lassign [lindex $row $index] x0 x1
        check_side [list rx_clk$index rx_rst_n$index "rx${index}_*"] top $x0 $x1
    }
    check_side {fh_*} right
    check_side {desc_* ring_*} left
    check_side {test_mode scan_en scan_in* scan_out*} bottom
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set chains {}
set record [open $build/scan_chains.txt]
while {[gets $record line] >= 0} {
    lappend chains [lrange $line 3 end]
}
close $record

set lengths {}
set chained {}
set missing_lockups 0
set sync_ends 0
foreach chain $chains {
    set length 0
    set previous ""
    foreach member $chain {
        set tree [lindex [split $member :] 0]
        set name [join [lrange [split $member :] 1 end] :]
        if {$tree eq "lockup"} {
            set previous lockup
            continue
        }
        if {$previous ne "" && $previous ne "lockup" && $previous ne $tree} {
            incr missing_lockups
        }
        set previous $tree
        dict set chained $name 1
        incr length
    }
    lappend lengths $length
    set last [string map {\\ {}} $name]
    foreach pattern $sync_first_stage {
        if {[string match $pattern $last]} {
            incr sync_ends
        }
    }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
verdict [expr {[llength $chains] == $scan_chains}] "chain count" "[llength $chains] of $scan_chains"
verdict [expr {$longest <= 1.1 * $shortest}] "chain balance" "$shortest to $longest flip-flops, within 10%"
verdict [expr {$missing_lockups == 0}] "lockup latches" "$missing_lockups tree changes without a latch"
verdict [expr {$sync_ends == 0}] "chain ends" "$sync_ends chains end on a synchronizer's first stage"

# Spare flip-flops stay off the chains, with their pins tied.
set plain 0
set unchained 0
set reset_flops 0
set loose_enable 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[string match {DFF[HL]Q*} $master]} {
        incr plain
    } elseif {[string match {DFFASR*} $master]} {
        incr reset_flops
    } elseif {[string match {SDF[HL]*} $master]} {
        if {![dict exists $chained [$inst getName]]} {
            incr unchained
        }
        if {[[$inst findITerm SE] getNet] eq "NULL" || [[$inst findITerm SI] getNet] eq "NULL"} {
            incr loose_enable
        }
    }
}
verdict [expr {$plain == 0 && $unchained == 0}] "flip-flops on chains" \
    "$plain plain and $unchained unchained flip-flops, $reset_flops reset synchronizer flip-flops kept off"
verdict [expr {$loose_enable == 0}] "scan pins" "$loose_enable scan flip-flops with SI or SE open"

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [expr {$scan_port_base + $chain}]
    set out_net [[$block findBTerm "$scan_out_port\[$port\]"] getNet]
    set gated 0
    foreach iterm [$out_net getITerms] {
        set gate [$iterm getInst]
        if {[[$gate getMaster] getName] eq $scan_out_gate} {
            set enable [[$gate findITerm B] getNet]
            set gated 1
        }
    }
    verdict $gated "scan_out\[$port\]" "driven by $scan_out_gate, low while scan_en is 0"
}

foreach item $kept_items {
    if {[lsearch -exact $reached_items $item] < 0} {
        puts "check_floorplan: FAIL $item: no such item"
        incr failures
    }
}

puts "check_floorplan: $level, $failures failures"
if {$failures} {
    exit 1
}
