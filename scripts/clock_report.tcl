# ============================================================================
# clock_report.tcl
# Core clock insertion delay and skew at one corner
# ============================================================================

set from_stage final
source flow/load.tcl
set ::clock_tree_built 1
read_spef $build/final.spef
read_sdc constraints/$config.func.sdc

set clock core_clk
set insertion_limit [expr {[info exists ::env(FLOW_INSERTION_LIMIT)] ? $::env(FLOW_INSERTION_LIMIT) : 595.0}]
set skew_limit      [expr {[info exists ::env(FLOW_SKEW_LIMIT)] ? $::env(FLOW_SKEW_LIMIT) : 80.0}]

# ----------------------------------------------------------------------------
# Arrival of the rising edge at each sink
# ----------------------------------------------------------------------------
# Sinks are the clock pins of flip-flops, latches and macros that core_clk
# reaches in the functional mode. Clock gates are left out, since their
# outputs feed sinks of their own. The late arrival is used throughout, so
# that the spread is free of the early and late derates.
set head "($clock ^) r "
set arrivals {}
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
        continue
    }
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0} {
        continue
    }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
        lappend arrivals [list $late [get_full_name $pin]]
    }
}

set arrivals [lsort -real -index 0 $arrivals]
set sinks [llength $arrivals]
if {$sinks == 0} {
    puts "clock_report: FAIL $level $lib_corner: $clock reaches no sink"
    exit 1
}
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set failures 0
set report [open $build/clock_report_$lib_corner.txt w]
puts $report [format "%s corner %s clock %s sinks %d insertion_ps %.1f limit_ps %.1f skew_ps %.1f limit_ps %.1f" \
    $level $lib_corner $clock $sinks $latest $insertion_limit $skew $skew_limit]
puts $report [format "  earliest %7.1f ps %s" $earliest $earliest_pin]
puts $report [format "  latest   %7.1f ps %s" $latest $latest_pin]
if {$latest > $insertion_limit} {
    puts $report "  FAIL insertion delay over its limit"
    incr failures
}
if {$skew > $skew_limit} {
    puts $report "  FAIL skew over its limit"
    incr failures
}
close $report

set channel [open $build/clock_report_$lib_corner.txt]
puts -nonewline "clock_report: [read $channel]"
close $channel
if {$failures} {
    exit 1
}
