# ============================================================================
# top_report.tcl
# Extracted timing and hold-fix area of the routed top
# ============================================================================

set from_stage [expr {[info exists ::env(FLOW_FROM_STAGE)] ? $::env(FLOW_FROM_STAGE) : "final"}]
set corners {SS TT FF}
set ::clock_tree_built 1
source flow/top_load.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$from_stage.spef
read_spef $build/$from_stage.spef

# ----------------------------------------------------------------------------
# Timing by mode and corner
# ----------------------------------------------------------------------------
set summary [open $build/${from_stage}_timing.txt w]
foreach mode $scene_modes {
    foreach corner $corners {
        set scene ${mode}_$corner
        set setup [worst_slack -max -scene $scene]
        set total [total_negative_slack -max -scene $scene]
        set hold  [worst_slack -min -scene $scene]
        set hold_total [total_negative_slack -min -scene $scene]
        puts $summary [format "%s mode %-5s corner %s setup_ps %7.1f wns_ps %7.1f tns_ps %9.1f hold_ps %7.1f hold_tns_ps %9.1f" \
            $level $mode $corner $setup [expr {min($setup, 0.0)}] $total $hold $hold_total]
        set report $build/${from_stage}_timing_$scene.rpt
        report_checks -scene $scene -path_delay max -group_path_count 5 -format full_clock_expanded > $report
        report_checks -scene $scene -path_delay min -group_path_count 20 -format full_clock_expanded >> $report
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${from_stage}_electrical.rpt

# Paths through named nets, such as those of a patch
if {[info exists ::env(FLOW_REPORT_NETS)]} {
    set report $build/${from_stage}_nets.rpt
    close [open $report w]
    foreach name $::env(FLOW_REPORT_NETS) {
        foreach mode $scene_modes {
            foreach corner $corners {
                foreach delay {max min} {
                    set channel [open $report a]
                    puts $channel "net $name scene ${mode}_$corner delay $delay"
                    close $channel
                    report_checks -scene ${mode}_$corner -path_delay $delay -through [get_nets $name] \
                        -format full_clock_expanded -digits 1 >> $report
                }
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Hold-fix cells against standard-cell area
# ----------------------------------------------------------------------------
# Fillers, taps, SRAMs and partitions are left out of the standard-cell area.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold_fix_* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
set hold_limit 10.0
set hold_share [expr {100.0 * $hold_area / $cell_area}]
puts $summary [format "%s hold_fix_cells %d hold_fix_area_um2 %.1f cell_area_um2 %.1f hold_fix_pct %.2f limit_pct %.1f" \
    $level $hold_count $hold_area $cell_area $hold_share $hold_limit]
close $summary

set channel [open $build/${from_stage}_timing.txt]
puts [read $channel]
close $channel
