# ============================================================================
# ci_checks.tcl
# Constraint, macro and supply checks of a placed stage
# ============================================================================

set from_stage scan_stitch
source flow/load.tcl

set ci_dir $::env(FLOW_CI)
set block [ord::get_db_block]
set failures {}

proc fail {what} {
    global failures
    lappend failures $what
    puts "ci_checks: FAIL $what"
}

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------
set mode $::env(FLOW_MODE)
with_output_to_variable messages {
    read_sdc constraints/$config.$mode.sdc
}
foreach line [split $messages \n] {
    if {[regexp {STA-(0363|0364|0365|0366|0367|0471)|not found|does nothing} $line]} {
        fail "$mode: constraint matches nothing: $line"
    }
}

with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
set listing 0
foreach line [split $report \n] {
    if {[regexp {There (are|is) (\d+)} $line -> verb count]} {
        set listing [expr {$count > 0}]
        if {$listing} {
            fail "$mode: $line"
        }
    } elseif {$listing && [string match "  *" $line]} {
        puts "ci_checks:   [string trim $line]"
    }
}

# ----------------------------------------------------------------------------
# Placement and macros
# ----------------------------------------------------------------------------
set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro [$inst getName] lies outside the die"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro [$inst getName] is not fixed"
    }
}
set macros [lsearch -all -inline -not -exact [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
foreach first $macros {
    foreach second $macros {
        if {$first eq $second} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# Global placement leaves cells off the rows, so a legal copy is made here,
# and never written back, for the placement and grid checks below.
detailed_placement
if {[catch {check_placement} message]} {
    fail "check_placement: $message"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected > 0} {
    fail "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
    with_output_to_variable grid_report {
        set grid_error [catch {check_power_grid -net $net} message]
    }
    set floating [regexp -all {PSM-0038|Unconnected} $grid_report]
    if {$grid_error || $floating} {
        fail "power grid of $net: $floating unconnected shapes $message"
    }
}

# ----------------------------------------------------------------------------
# Netlist for the equivalence check
# ----------------------------------------------------------------------------
if {$mode eq "func"} {
    write_verilog -remove_cells {TAPCELL*} $ci_dir/netlist.v
}

set channel [open $ci_dir/checks_$mode.txt w]
if {[llength $failures]} {
    puts $channel "ci_checks: [llength $failures] failures"
    foreach failure $failures {
        puts $channel "  $failure"
    }
    close $channel
    exit 1
}
puts $channel "ci_checks: constraints, macros and supplies clean in mode $mode"
close $channel
