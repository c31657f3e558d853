# ============================================================================
# handoff_sdc_check.tcl
# Hand-off constraints read back into a clean session
# ============================================================================

set out    $::env(VIEWS_OUT)
set mode   $::env(VIEWS_MODE)
set level  $::env(FLOW_LEVEL)
set corner $::env(FLOW_CORNER)
set view   [expr {[info exists ::env(VIEWS_NAME)] ? $::env(VIEWS_NAME) : $level}]
set name   $view.$mode.$corner
set sdc    $out/$name.sdc
set label  "handoff_sdc $name"

foreach path [list $sdc $out/$view.v $out/${view}_$corner.spef $out/sdc/$name.slack] {
    if {![file exists $path]} {
        puts "FAIL $label: cannot run: no file $path"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Text of the file
# ----------------------------------------------------------------------------
# Object names in braces may hold '/' and '$', so only the rest is searched
# for sourced files, machine paths, variables and unresolved budgets.
set channel [open $sdc]
set text [read $channel]
close $channel
regsub -all {\{[^{}]*\}} $text {{}} bare
set faults {}
foreach {pattern what} {
    {\msource\M}          "a sourced file"
    {/}                   "a path"
    {\$}                  "a variable"
    {-reference_pin}      "a reference pin"
    {at_mean_arrival|mean_clock_arrival} "a budget helper"
} {
    if {[regexp -line -- $pattern $bare]} {
        lappend faults $what
    }
}
if {[llength $faults]} {
    puts "FAIL $label: the file holds [join $faults {, }]"
    exit 1
}

# ----------------------------------------------------------------------------
# Hand-off netlist, parasitics and constraints alone
# ----------------------------------------------------------------------------
set from_netlist $out/$view.v
source flow/load.tcl
read_spef $out/${view}_$corner.spef
read_sdc $sdc

proc port_slack {delay} {
    set worst ""
    foreach {option ports} [list -from [all_inputs] -to [all_outputs]] {
        foreach path [find_timing_paths $option $ports -path_delay $delay -sort_by_slack] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

set handoff [list [worst_slack -max] [worst_slack -min] [port_slack max] [port_slack min]]

set channel [open $out/sdc/$name.slack]
regexp {setup_ps (\S+) hold_ps (\S+) port_setup_ps (\S+) port_hold_ps (\S+)} [read $channel] -> \
    project_setup project_hold project_port_setup project_port_hold
close $channel
set project [list $project_setup $project_hold $project_port_setup $project_port_hold]

set handle [open $out/sdc/$name.slack a]
puts $handle [format "handoff setup_ps %.2f hold_ps %.2f port_setup_ps %.2f port_hold_ps %.2f" {*}$handoff]
close $handle

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set tolerance 0.5
set figure [format "setup %.2f, hold %.2f, port setup %.2f, port hold %.2f ps, against %.2f, %.2f, %.2f, %.2f under the project's constraints" \
    {*}$handoff {*}$project]
foreach value $handoff reference $project {
    if {abs($value - $reference) > $tolerance} {
        puts "FAIL $label: $figure (tolerance $tolerance ps)"
        exit 1
    }
}
puts "PASS $label: $figure"
