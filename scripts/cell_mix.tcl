# ============================================================================
# cell_mix.tcl
# Hold-fix area, SLVT share, spares and utilization of a level
# ============================================================================

set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
set database $::env(CHECK_BUILD)/$stage.odb
set label "$level $stage"

if {![file exists $database]} {
    puts "FAIL hold_cells $label: cannot run: no database $database"
    exit 1
}
read_db $database

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set outline [expr {[info exists ::env(CHECK_OUTLINE)] && $::env(CHECK_OUTLINE)}]

# ----------------------------------------------------------------------------
# Deliberate fault for the demonstration target
# ----------------------------------------------------------------------------
# One spare inverter is sized up and the last spare flip-flop removed.
if {[info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) eq "spares"} {
    set db [ord::get_db]
    set resized [$block findInst spare_c00_inv_0]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match spare_*_flop_* [$inst getName]]} {
            lappend flops [$inst getName]
        }
    }
    set removed [lindex [lsort $flops] end]
    if {$resized eq "NULL" || $removed eq ""} {
        puts "FAIL spares $label: cannot run: no spare to damage"
        exit 1
    }
    # The database refuses to change a dont_touch instance or net.
    $resized setDoNotTouch 0
    $resized swapMaster [$db findMaster INVx4_ASAP7_75t_R]
    set removed_inst [$block findInst $removed]
    $removed_inst setDoNotTouch 0
    foreach iterm [$removed_inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
    odb::dbInst_destroy $removed_inst
    puts "NOTE spares $label: spare_c00_inv_0 sized to INVx4_ASAP7_75t_R and $removed removed"
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
if {$level eq "dmp_part"} {
    set hold_limit 8.0
} else {
    set hold_limit 10.0
}
set slvt_limit     32.0
set outline_target 58.0
set outline_band   1.0

# ----------------------------------------------------------------------------
# Spares used by the ECO
# ----------------------------------------------------------------------------
# Lines read "instance master cluster". They are split on white space rather
# than read as Tcl lists, because instance names can hold backslashes.
set used_file [expr {[info exists ::env(CHECK_SPARES_USED)] ? $::env(CHECK_SPARES_USED) : ""}]
set listed [dict create]
if {$used_file ne ""} {
    if {[catch {open $used_file} handle]} {
        puts "FAIL spares_used $label: cannot run: cannot read $used_file"
        exit 1
    }
    set line_number 0
    foreach line [split [read $handle] \n] {
        incr line_number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)$} $line -> name master cluster]} {
            puts "FAIL spares_used $label: cannot parse line $line_number of $used_file: $line"
            exit 1
        }
        if {[dict exists $listed $name]} {
            puts "FAIL spares_used $label: $name listed twice in $used_file"
            exit 1
        }
        dict set listed $name [list $master $cluster]
    }
    close $handle
}

# ----------------------------------------------------------------------------
# Cell census
# ----------------------------------------------------------------------------
# The flow renames the cells of each hold repair hold_fix_<stage>_<n>, and a
# repair that is not renamed leaves them as hold<n>. Taps, fill and decaps
# carry no logic and count neither as cells nor in the logic area, but taps
# do fill sites and count in the utilization. Spare cells (spare_*) fill
# sites too, and are counted apart from the logic, but a spare that the ECO
# used counts as logic.
set cells       0
set cell_area   0.0
set site_area   0.0
set hold_cells  0
set hold_area   0.0
set slvt_cells  0
set spare_cells [dict create]
set spare_area  0.0
set used_cells  [dict create]
set used_area   0.0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[regexp {^(FILLER|DECAP)} $name] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    set site_area [expr {$site_area + $area}]
    if {[regexp {^TAPCELL} $name] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set inst_name [$inst getName]
    if {[string match spare_* $inst_name] && [dict exists $listed $inst_name]} {
        dict set used_cells $inst_name $name
        set used_area [expr {$used_area + $area}]
    } elseif {[string match spare_* $inst_name]} {
        dict set spare_cells $inst_name $name
        set spare_area [expr {$spare_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold([0-9]+|_fix_.+)$} $inst_name]} {
        incr hold_cells
        set hold_area [expr {$hold_area + $area}]
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt_cells
    }
}

if {$cells == 0} {
    puts "FAIL hold_cells $label: cannot run: no standard cell in $database"
    exit 1
}

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------
set failed 0

proc verdict {pass text} {
    global failed
    if {$pass} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        set failed 1
    }
}

set hold_share [expr {100.0 * $hold_area / $cell_area}]
verdict [expr {$hold_share < $hold_limit}] [format "hold_cells %s: %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells, spares aside (limit %.0f%%)" \
    $label $hold_cells $hold_area $hold_share $cell_area $hold_limit]

set slvt_share [expr {100.0 * $slvt_cells / $cells}]
verdict [expr {$slvt_share <= $slvt_limit}] [format "slvt_share %s: %d of %d cells, %.1f%% (limit %.0f%%)" \
    $label $slvt_cells $cells $slvt_share $slvt_limit]

# ----------------------------------------------------------------------------
# Matched-filter lanes
# ----------------------------------------------------------------------------
# Counted on the cells of the lane instances, which keep their generate names
if {[info exists ::env(CHECK_LANES)]} {
    set lanes [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^u_mf\.g_lane\[([0-9]+)\]\.} [string map {\\ {}} [$inst getName]] -> lane]} {
            dict incr lanes $lane
        }
    }
    set found [lsort -integer [dict keys $lanes]]
    verdict [expr {[llength $found] == $::env(CHECK_LANES)}] [format "lanes %s: %d matched-filter lanes (u_mf.g_lane %s), %d expected" \
        $label [llength $found] [join $found ,] $::env(CHECK_LANES)]
}

# ----------------------------------------------------------------------------
# Spares against the placement's record
# ----------------------------------------------------------------------------
# The placement ties spare inputs to the cluster's own nets (spare_c<n>_one
# and spare_c<n>_zero), so a spare on any other net is wired to logic.
proc on_logic {name} {
    global block
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} && ![string match spare_* [$net getName]]} {
            return 1
        }
    }
    return 0
}

# The outline is judged before the spares are placed, so that run has none.
if {!$outline} {
    set record_file [expr {[info exists ::env(CHECK_SPARES)] ? $::env(CHECK_SPARES) : "$::env(CHECK_BUILD)/spares.txt"}]
    if {![file exists $record_file]} {
        verdict 0 "spares $label: cannot run: no record $record_file"
    } else {
        set handle [open $record_file]
        set recorded [dict create]
        foreach line [split [string trim [read $handle]] \n] {
            if {[llength $line] == 2} {
                dict set recorded {*}$line
            }
        }
        close $handle
        set changed {}
        set missing {}
        dict for {name master} $recorded {
            if {[dict exists $spare_cells $name]} {
                set placed [dict get $spare_cells $name]
            } elseif {[dict exists $used_cells $name]} {
                set placed [dict get $used_cells $name]
            } else {
                lappend missing $name
                continue
            }
            if {$placed ne $master} {
                lappend changed "$name $placed"
            }
        }
        set unrecorded {}
        set wired {}
        set cluster_names {}
        foreach name [dict keys $spare_cells] {
            if {![dict exists $recorded $name]} {
                lappend unrecorded $name
            }
            if {[on_logic $name]} {
                lappend wired $name
            }
            lappend cluster_names [regexp -inline {^spare_c[0-9]+} $name]
        }
        set clusters [llength [lsort -unique $cluster_names]]
        set spare_share [expr {100.0 * $spare_area / $cell_area}]
        verdict [expr {[dict size $spare_cells] > 0 && [llength $changed] == 0 && [llength $missing] == 0 && [llength $unrecorded] == 0 && [llength $wired] == 0}] \
            [format "spares %s: %d clusters, %d cells, %.1f um2, %.2f%% of the standard cells, %d of %d recorded present with their masters" \
            $label $clusters [dict size $spare_cells] $spare_area $spare_share \
            [expr {[dict size $recorded] - [llength $changed] - [llength $missing]}] [dict size $recorded]]
        foreach entry $changed {
            puts "NOTE spares $label: changed [lindex $entry 0], now [lindex $entry 1]"
        }
        foreach name $missing {
            puts "NOTE spares $label: missing $name"
        }
        foreach name $unrecorded {
            puts "NOTE spares $label: not recorded $name"
        }
        foreach name $wired {
            puts "NOTE spares $label: on a logic net but not listed as used $name"
        }

        # Spares used by the ECO
        if {$used_file ne ""} {
            set faults {}
            dict for {name entry} $listed {
                lassign $entry master cluster
                if {![dict exists $recorded $name]} {
                    lappend faults "not a spare of the record $name"
                    continue
                }
                if {$master ne [dict get $recorded $name]} {
                    lappend faults "$name listed as $master, recorded as [dict get $recorded $name]"
                }
                if {"spare_$cluster" ne [regexp -inline {^spare_c[0-9]+} $name]} {
                    lappend faults "$name listed in cluster $cluster"
                }
                if {![dict exists $used_cells $name]} {
                    lappend faults "$name missing from the database"
                    continue
                }
                if {$master ne [dict get $used_cells $name]} {
                    lappend faults "$name listed as $master, placed as [dict get $used_cells $name]"
                }
                if {![on_logic $name]} {
                    lappend faults "$name listed but on no logic net"
                }
            }
            verdict [expr {[llength $faults] == 0}] \
                [format "spares_used %s: spares used by the ECO, %d cells, %.2f um2, counted as logic, %d listed in %s" \
                $label [dict size $used_cells] $used_area [dict size $listed] $used_file]
            foreach fault $faults {
                puts "NOTE spares_used $label: $fault"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Utilization counts the core less the blocks and macros inside it. The
# partition's outline is judged on the scan netlist before placement
# (CHECK_OUTLINE), as the flow sizes it. Taps, repair, the trees and hold
# cells come later, and their figure is reported only.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set blocked 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set blocked [expr {$blocked + double([$box getDX]) * [$box getDY] / $micron / $micron}]
    }
}
set free_core [expr {$core_area - $blocked}]
if {$outline} {
    set utilization [expr {100.0 * $cell_area / $free_core}]
    verdict [expr {$utilization <= $outline_target + $outline_band}] \
        [format "utilization %s: cells %.1f%% of %.1f um2 of core (at most %.0f%%, the outline's %.0f%% and %.0f point)" \
        $label $utilization $free_core [expr {$outline_target + $outline_band}] $outline_target $outline_band]
} else {
    set utilization [expr {100.0 * $site_area / $free_core}]
    puts [format "NOTE utilization %s: %.1f%% of %.1f um2 of free core, taps included" $label $utilization $free_core]
}

exit $failed
