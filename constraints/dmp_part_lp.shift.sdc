# ============================================================================
# dmp_part_lp.shift.sdc
# Partition constraints, scan shift, low-power revision
# ============================================================================
# The block's constraints unchanged: the revision keeps its clocks, modes and
# port budgets.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The rx and ring muxes select core_clk under test_mode, so every tree of the
# partition runs from the core_clk pin and no other clock exists here.
create_clock -name core_clk -period 5000.0 [get_ports core_clk]

set_clock_uncertainty -setup 150.0 [get_clocks core_clk]
set_clock_uncertainty -hold  10.0  [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan shift, held for the whole test
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_load 10.0 [all_outputs]

if {![info exists ::abstract_views] || !$::abstract_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Every port, core_clk
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival core_clk]

set data_inputs [get_ports {rx_data[*] rx_valid rx_first part_id[*] sched_* est_rdata[*] ring_in_* scan_in[*]}]
set_input_delay {*}$outside -max 2000.0 $data_inputs
set_input_delay {*}$outside -min 0.0    $data_inputs

# At the top, the reset ports are timed from the top's mean clock arrival,
# which in flat timing at FF came 44 ps before the clock of a partition's
# reset synchronizer. Removal is therefore held here from 50 ps before the
# partition's own mean arrival.
set resets [get_ports {core_rst_n rx_rst_n ring_rst_n}]
set_input_delay {*}$outside -max 2000.0 $resets
set_input_delay {*}$outside -min -50.0  $resets

set_output_delay {*}$outside -max 2000.0 [all_outputs]
set_output_delay {*}$outside -min 0.0    [all_outputs]
