# ============================================================================
# top_repair.tcl
# Top repair behind the clock trees, both modes at SS and FF
# ============================================================================

set from_stage trees
set corners {SS FF}
set ::clock_tree_built 1
source flow/top_load.tcl

set block [ord::get_db_block]
source flow/top_clock_lib.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG* SDF* DFFHQN* DFFLQN* DLL* DHL*}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M6-$max_routing_layer
estimate_parasitics -placement

proc report_scenes {stage} {
    foreach scene {func_SS func_FF shift_SS shift_FF} {
        puts [format "%s: %-8s setup %8.1f ps  tns %9.1f ps  hold %8.1f ps" $stage $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
}

report_scenes trees

# ----------------------------------------------------------------------------
# Slew, load and setup
# ----------------------------------------------------------------------------
set setup_margin 10.0
set hold_margin  5.0

repair_design
repair_timing -setup -setup_margin $setup_margin

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every port meets a buffer first. Synthesis and placement left some on
# logic, on a clock mux or on a partition pin, and these get one here. The
# buffer that each port meets is kept, or later setup repair takes some out.
proc is_buffer {iterm} {
    return [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]
}

set port_buffers 0
set kept {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![is_buffer $iterm]} {
            set bare 1
        }
    }
    if {$bare} {
        lassign [center_of [$bterm getBBox]] x y
        insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_L -location [list $x $y] \
            -buffer_name port_buffer -net_name port_buffer_net
        incr port_buffers
    }
    foreach iterm [$net getITerms] {
        lappend kept [[$iterm getInst] getName]
    }
}
set_dont_touch $kept
puts "repair: $port_buffers port buffers"

# ----------------------------------------------------------------------------
# Test control trees
# ----------------------------------------------------------------------------
# test_mode and scan_en are held by case analysis in every mode, so repair
# leaves the nets behind their first buffers alone, while sign-off holds
# them to the slew limit too. The holds are lifted for one repair and set
# again as the SDCs have them.
foreach mode $scene_modes {
    set_mode $mode
    unset_case_analysis [get_ports {test_mode scan_en}]
}
repair_design
foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    set_case_analysis $value [get_ports {test_mode scan_en}]
}
set_mode func

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# The kit's delay cells (HB*), which the placement's list of cells to avoid
# bars with the other weak cells, are let in here, where one of them does
# the work of several buffers. The cells that hold repair adds are renamed
# with their own prefix, so that later stages and the area report can find
# them.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

# Input delays count from a register near the mean arrival of the port's
# clock, and sign-off picks that register in its own session. On T11 its
# pick came 8 ps earlier at FF and its clock wires 5 ps later, so desc_data
# met hold there 14 ps tighter than here. Repair holds every input that has
# such a reference to a further 15 ps.
set port_hold_guard 15.0
set referenced_inputs {
    func  {desc_data[*] desc_valid scan_in[*] fh_tready ring_in_*}
    shift {desc_data[*] desc_valid scan_in[*] fh_tready ring_in_* rx*_data[*] rx*_valid rx*_first}
}
foreach mode $scene_modes {
    set_mode $mode
    set_min_delay $port_hold_guard -from [get_ports [dict get $referenced_inputs $mode]]
}
set_mode func

# Options that only the router in use takes come from tools/tools.mk
set hold_options [expr {[info exists ::env(FLOW_HOLD_REPAIR_OPTIONS)] ? $::env(FLOW_HOLD_REPAIR_OPTIONS) : {}}]

# In shift the top's first scan input into the fronthaul tree needs about
# 50 ps of hold delay, and in func the same input is bounded by the core to
# fh crossing, which a scan input never uses there. Hold repair may take
# that setup slack.
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations {*}$hold_options

set hold_count 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        $inst rename "hold_fix_tree_$hold_count"
        incr hold_count
    }
}

# Delay cells that drive long wires are sized up for the slew limit
repair_design

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Hold-fix share of the cell area
# ----------------------------------------------------------------------------
# Taps and the partitions and SRAMs are left out of the standard-cell area.
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold_fix_* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
}
puts [format "repair: %d hold-fix cells, %.1f of %.1f um2, %.2f%% of the cell area" \
    $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]

estimate_parasitics -placement
report_scenes repair

write_db $build/clock_tree.odb
write_def $build/clock_tree.def
