# ============================================================================
# handoff_sdc.tcl
# Standalone constraints of a level, one mode and corner
# ============================================================================

set from_stage [expr {[info exists ::env(FLOW_FROM_STAGE)] ? $::env(FLOW_FROM_STAGE) : "final"}]
source flow/load.tcl

set mode   $::env(VIEWS_MODE)
set out    $::env(VIEWS_OUT)
set view   [expr {[info exists ::env(VIEWS_NAME)] ? $::env(VIEWS_NAME) : $level}]
set name   $view.$mode.$lib_corner
set digits 4

set ::clock_tree_built 1
read_spef $build/$from_stage.spef
read_sdc constraints/$config.$mode.sdc

# ----------------------------------------------------------------------------
# Slack under the project's constraints
# ----------------------------------------------------------------------------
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

set handle [open $out/sdc/$name.slack w]
puts $handle [format "project setup_ps %.2f hold_ps %.2f port_setup_ps %.2f port_hold_ps %.2f" \
    [worst_slack -max] [worst_slack -min] [port_slack max] [port_slack min]]
close $handle

# ----------------------------------------------------------------------------
# Constraints as the timer holds them
# ----------------------------------------------------------------------------
set raw $out/sdc/$name.raw.sdc
write_sdc -no_timestamp -digits $digits $raw

# ----------------------------------------------------------------------------
# Reference pins resolved to numbers
# ----------------------------------------------------------------------------
# A port budget counts from the clock arrival at a register near the mean.
# An input delay takes that register's early arrival for -min and its late
# arrival for -max, and gets no reconvergence credit. An output delay takes
# the early arrival for -max and the late one for -min. A plain number loses
# the credit of the clock path that the reference register shares with the
# port's own register, so the credit of the port's worst path is folded in.
proc clock_arrivals {pin clock} {
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set pattern "\\($clock \\^\\) r (\\S+):(\\S+)"
    if {![regexp $pattern $text -> early late]} {
        error "handoff_sdc: no rising arrival of $clock at [get_full_name $pin]"
    }
    return [list $early $late]
}

proc reconvergence_credit {port delay} {
    with_output_to_variable text {report_checks -to $port -path_delay $delay -format full_clock_expanded -digits 6}
    if {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit]} {
        return [expr {abs($credit)}]
    }
    return 0.0
}

set arrivals [dict create]
set resolved 0
set lines {}
set channel [open $raw]
set text [string map [list "\\\n" ""] [read $channel]]
close $channel

foreach line [split $text "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    set pattern {^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{(.+?)\}\] (.*)$}
    if {![regexp $pattern $line -> command direction delay clock middle reference rest]} {
        lappend lines $line
        continue
    }
    if {![dict exists $arrivals $reference,$clock]} {
        dict set arrivals $reference,$clock [clock_arrivals [get_pins $reference] $clock]
    }
    lassign [dict get $arrivals $reference,$clock] early late
    if {[string match "*-max*" $middle]} {
        set side max
    } elseif {[string match "*-min*" $middle]} {
        set side min
    } else {
        error "handoff_sdc: no -min or -max in: $line"
    }
    if {$direction eq "input"} {
        set value [expr {$delay + ($side eq "max" ? $late : $early)}]
    } else {
        regexp {\[get_ports \{(.+?)\}\]} $rest -> port_name
        set credit [reconvergence_credit [get_ports $port_name] $side]
        if {$side eq "max"} {
            set value [expr {$delay - $early - $credit}]
        } else {
            set value [expr {$delay - $late + $credit}]
        }
    }
    lappend lines [format "%s %.${digits}f -clock \[get_clocks {%s}\] %s%s" $command $value $clock $middle [string trimleft $rest]]
    incr resolved
}

# ----------------------------------------------------------------------------
# Hand-off file
# ----------------------------------------------------------------------------
set handle [open $out/$name.sdc w]
puts $handle "# $view, mode $mode, corner $lib_corner"
puts $handle "# Port delays count from the ideal clock edge and hold this corner's clock arrival."
puts $handle "set_units -time ps -capacitance fF"
foreach line $lines {
    puts $handle $line
}
close $handle
file delete $raw

puts "handoff_sdc: $name, $resolved port delays resolved from reference pins"
