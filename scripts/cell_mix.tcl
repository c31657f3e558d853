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
# Cell census
# ----------------------------------------------------------------------------
# The flow renames the cells of each hold repair hold_fix_<stage>_<n>, and a
# repair that is not renamed leaves them as hold<n>. Taps, fill and decaps
# carry no logic and count neither as cells nor in the logic area, but taps
# do fill sites and count in the utilization. Spare cells (spare_*) fill
# sites too, and are counted apart from the logic.
set cells       0
set cell_area   0.0
set site_area   0.0
set hold_cells  0
set hold_area   0.0
set slvt_cells  0
set spare_cells [dict create]
set spare_area  0.0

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
    if {[string match spare_* [$inst getName]]} {
        dict set spare_cells [$inst getName] $name
        set spare_area [expr {$spare_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold([0-9]+|_fix_.+)$} [$inst getName]]} {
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
# Spares against the placement's record
# ----------------------------------------------------------------------------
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
            if {![dict exists $spare_cells $name]} {
                lappend missing $name
            } elseif {[dict get $spare_cells $name] ne $master} {
                lappend changed "$name [dict get $spare_cells $name]"
            }
        }
        set unrecorded {}
        set cluster_names {}
        foreach name [dict keys $spare_cells] {
            if {![dict exists $recorded $name]} {
                lappend unrecorded $name
            }
            lappend cluster_names [regexp -inline {^spare_c[0-9]+} $name]
        }
        set clusters [llength [lsort -unique $cluster_names]]
        set spare_share [expr {100.0 * $spare_area / $cell_area}]
        verdict [expr {[dict size $spare_cells] > 0 && [llength $changed] == 0 && [llength $missing] == 0 && [llength $unrecorded] == 0}] \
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
    verdict [expr {abs($utilization - $outline_target) <= $outline_band}] \
        [format "utilization %s: cells %.1f%% of %.1f um2 of core (outline target %.0f%% within %.0f point)" \
        $label $utilization $free_core $outline_target $outline_band]
} else {
    set utilization [expr {100.0 * $site_area / $free_core}]
    puts [format "NOTE utilization %s: %.1f%% of %.1f um2 of free core, taps included" $label $utilization $free_core]
}

exit $failed
