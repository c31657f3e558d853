# ============================================================================
# eqcheck_job.tcl
# Job file of one equivalence step
# ============================================================================
# tclsh tools/eqcheck_job.tcl FOLDER TOP CLOCKS RESETS LIBERTY KIND, printed
# to stdout. KIND rtl compares in/netlist.v with the RTL reference
# in/reference.v, guided by the synthesis stages in in/stages. KIND netlist
# compares in/netlist.v with the gate netlist in/golden.v.

lassign $argv folder top clocks resets liberty kind

proc yaml_list {items} {
    return "\[[join [lmap item $items {string cat ' $item '}] {, }]\]"
}

if {$kind eq "rtl"} {
    puts "input_paths:"
    puts "  - \['in/reference.v', 'in/reference.v.boxes'\]"
    puts "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
    puts "coarse_cells: true"
    puts "hints: \['in/stages'\]"
} else {
    puts "input_paths: \['in/golden.v', 'in/netlist.v'\]"
}
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: [yaml_list $liberty]"
puts "mode: replace"
puts "golden_x: free"
puts "clock: [yaml_list $clocks]"
puts "control_rule: off"
puts "constants: {scan_en: 0, test_mode: 0}"
puts "reset: {[join [lmap reset $resets {string cat $reset ": 0"}] {, }]}"
puts "reset_cycles: 4"
puts "unset_registers: chosen_after_reset"
puts "threads: 4"
puts "budget_wall_s: 1200"
puts "report_json: report.json"
