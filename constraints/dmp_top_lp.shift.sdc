# ============================================================================
# dmp_top_lp.shift.sdc
# Top-level constraints, scan shift, low-power revision
# ============================================================================
# The block's constraints unchanged: the revision keeps its clocks, modes and
# port budgets.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Under test_mode every clock mux, at the top and in the partitions, selects
# core_clk, so the only clock is the shift clock on the core_clk pin.
# The partitions' views are functional and keep rx_clk and ring_clk as their
# own clock pins, so the ports that feed those pins join the shift clock as
# further sources. This times the partitions' ingress and ring paths against
# the shift clock, as the partitions' own shift mode does.
create_clock -name core_clk -period 5000.0 [get_ports {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk}]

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late  1.10 -cell_delay $memories

# ----------------------------------------------------------------------------
# Every port, core_clk
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set outside [at_mean_arrival core_clk]

set data_inputs [get_ports {rx*_data[*] rx*_valid rx*_first fh_tready desc_data[*] desc_valid ring_in_* scan_in[*]}]
set_input_delay {*}$outside -max 2000.0 $data_inputs
set_input_delay {*}$outside -min 0.0    $data_inputs

set resets [get_ports {core_rst_n fh_rst_n ring_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}]
set_input_delay {*}$outside -max 2000.0 $resets
set_input_delay {*}$outside -min 0.0    $resets

set_output_delay {*}$outside -max 2000.0 [all_outputs]
set_output_delay {*}$outside -min 0.0    [all_outputs]
