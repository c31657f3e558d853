# ============================================================================
# report_timing.tcl
# Placed timing of one mode at the slow corner
# ============================================================================

set from_stage placed
source flow/load.tcl

set mode $::env(FLOW_MODE)
read_sdc constraints/$config.$mode.sdc
estimate_parasitics -placement

set report $build/timing_$mode.rpt
set worst [worst_slack -max]
set total [total_negative_slack -max]
set hold  [worst_slack -min]

set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    }
}

set channel [open $build/timing_$mode.txt w]
puts $channel [format "%s mode %s corner %s worst_ps %.1f wns_ps %.1f tns_ps %.1f hold_ps %.1f cell_area_um2 %.0f" \
    $level $mode $lib_corner $worst [expr {min($worst, 0.0)}] $total $hold $cell_area]
close $channel

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_tns >> $report
report_wns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
check_setup -verbose >> $report
report_design_area >> $report
