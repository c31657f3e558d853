# ============================================================================
# synth.tcl
# Synthesis of one level with gatesyn
# ============================================================================
# Run as: gatesyn tools/synth.tcl, with the SYNTH_* variables of tools.mk set.

set top        $env(SYNTH_TOP)
set out_dir    $env(SYNTH_OUT)
set sources    $env(SYNTH_RTL)
set parameters $env(SYNTH_PARAMETERS)
set defines    [expr {[info exists env(SYNTH_DEFINES)] ? $env(SYNTH_DEFINES) : {}}]
set blackboxes $env(SYNTH_BLACKBOXES)
set sdc        $env(SYNTH_SDC)

set_thread_count $env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------
foreach liberty $env(SYNTH_LIBERTY) {
    read_liberty $liberty
}
set_dont_use $env(SYNTH_DONT_USE)

foreach lef $env(SYNTH_LEF) {
    read_lef $lef
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set read_options [list -top $top]
foreach parameter $parameters {
    lappend read_options -parameter $parameter
}
foreach define $defines {
    lappend read_options -define $define
}
foreach module $blackboxes {
    lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$sources

# Registers keep their names and are never merged, so the sign-off RTL
# check can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach module $env(SYNTH_KEEP) {
    set_keep_hierarchy $module
}

set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H} -per_port

# ----------------------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $sdc

# Case analysis here cuts paths only at the pin that it names, so core_clk
# would still pass the clock muxes behind test_mode. Stop it at their outputs.
foreach pin $env(SYNTH_CLOCK_STOPS) {
    set_sense -type clock -stop_propagation -clocks [get_clocks core_clk] [get_pins $pin]
}

# Enables of register groups become clock gates. Their test enable is tied
# low here and joins scan_en when the flip-flops are swapped for scan.
if {$env(SYNTH_CLOCK_GATE) ne ""} {
    set_clock_gating -cells $env(SYNTH_CLOCK_GATE)
}

synthesize -effort $env(SYNTH_EFFORT) -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
report_results                > $out_dir/synth_results.rpt
report_cell_usage             > $out_dir/synth_cells.rpt
report_checks -path_count 20  > $out_dir/synth_paths.rpt
report_estimate -path_count 5 > $out_dir/synth_estimate.rpt

write_netlist $out_dir/synth.v
write_register_record $out_dir/synth_registers.txt
