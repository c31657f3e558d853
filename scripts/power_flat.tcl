# ============================================================================
# power_flat.tcl
# Power of the flat top from a pin or net activity
# ============================================================================

set out   $::env(POWER_OUT)
set label $::env(POWER_LABEL)

set inputs [list $::env(POWER_TOP_NETLIST) $::env(POWER_PART_NETLIST) $::env(POWER_TOP_SPEF) \
    $::env(POWER_PART_SPEF) $::env(POWER_SDC) $::env(POWER_ACTIVITY) {*}$::env(POWER_LIBERTY)]
foreach path $inputs {
    if {![file exists $path]} {
        puts "FAIL power_flat $label: cannot run: no file $path"
        exit 1
    }
}
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries, netlists and parasitics
# ----------------------------------------------------------------------------
foreach library $::env(POWER_LIBERTY) {
    read_liberty $library
}

read_verilog $::env(POWER_PART_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design dmp_top

set partitions {u_part0 u_part1 u_part2 u_part3}
read_spef $::env(POWER_TOP_SPEF)
foreach partition $partitions {
    read_spef -path $partition $::env(POWER_PART_SPEF)
}
report_parasitic_annotation -report_unannotated > $out/parasitics.rpt

# ----------------------------------------------------------------------------
# Constraints of mode func
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
# Lines read "pin NAME DENSITY DUTY" or "net NAME DENSITY DUTY", with the
# density in transitions per second. Pin names have every hierarchy
# separator written as a dot. A pin takes its own entry first, else that of
# its net.
set handle [open $::env(POWER_ACTIVITY)]
set line_number 0
while {[gets $handle line] >= 0} {
    incr line_number
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 4 || [lindex $fields 0] ni {pin net}
        || ![string is double -strict [lindex $fields 2]] || ![string is double -strict [lindex $fields 3]]} {
        puts "FAIL power_flat $label: cannot parse line $line_number of $::env(POWER_ACTIVITY): $line"
        exit 1
    }
    lassign $fields kind name density duty
    set activity($kind,$name) [list $density $duty]
}
close $handle

set annotated   0
set unannotated 0
set missing     {}
foreach pin [get_pins -hierarchical *] {
    if {[$pin is_hierarchical]} {
        continue
    }
    set net [$pin net]
    if {$net eq "NULL"} {
        continue
    }
    set pin_key  pin,[string map {/ .} [get_full_name $pin]]
    set net_key  net,[get_full_name $net]
    if {[info exists activity($pin_key)]} {
        sta::set_power_pin_activity $pin {*}$activity($pin_key)
        incr annotated
    } elseif {[info exists activity($net_key)]} {
        sta::set_power_pin_activity $pin {*}$activity($net_key)
        incr annotated
    } else {
        incr unannotated
        lappend missing [get_full_name $pin]
    }
}

foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ne "input"} {
        continue
    }
    foreach key [list pin,$name net,$name] {
        if {[info exists activity($key)]} {
            sta::set_power_input_port_activity $port {*}$activity($key)
            break
        }
    }
}

set handle [open $out/unannotated.txt w]
puts $handle [join $missing \n]
close $handle

# A pin with no entry would take a default activity, so too many of them
# would make the figure a guess rather than a measurement.
set pins  [expr {$annotated + $unannotated}]
set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
puts [format "NOTE power_flat %s: %d of %d leaf pins annotated (%.2f%%)" $label $annotated $pins $share]
if {$share < 95.0} {
    puts [format "FAIL power_flat %s: only %.2f%% of the leaf pins have an activity (at least 95%%)" $label $share]
    exit 1
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_power -digits 6 > $out/groups.rpt

set leaves {}
foreach instance [get_cells -hierarchical *] {
    if {[$instance is_leaf] && [$instance liberty_cell] ne "NULL"} {
        lappend leaves $instance
    }
}
report_power -instances $leaves -digits 6 > $out/instances.rpt

puts "PASS power_flat $label: reports in $out"
