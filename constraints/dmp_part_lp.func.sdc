# ============================================================================
# dmp_part_lp.func.sdc
# Partition constraints, functional mode, low-power revision
# ============================================================================
# The block's constraints unchanged: the revision keeps its clocks, modes and
# port budgets.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 889.0  [get_ports core_clk]
create_clock -name rx_clk   -period 2034.5 [get_ports rx_clk]
create_clock -name ring_clk -period 10000  [get_ports ring_clk]

set_clock_uncertainty -setup 26.7  [get_clocks core_clk]
set_clock_uncertainty -setup 61.1  [get_clocks rx_clk]
set_clock_uncertainty -setup 300.0 [get_clocks ring_clk]
set_clock_uncertainty -hold  10.0  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls held off, so the rx and ring trees run from their own pins
set_case_analysis 0 [get_ports test_mode]

# The timing views leave scan_en free, so that they carry the arcs of the
# scan outputs, which the top times in shift.
if {![info exists ::abstract_views] || !$::abstract_views} {
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_load 10.0 [all_outputs]

# Views of the hardened partition are written with this off, because the
# driving cell would otherwise be counted into every arc of the model.
if {![info exists ::abstract_views] || !$::abstract_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Ingress, rx_clk
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set ingress [get_ports {rx_data[*] rx_valid rx_first}]
set outside [at_mean_arrival rx_clk]
set_input_delay {*}$outside -max 850.0 $ingress
set_input_delay {*}$outside -min 0.0   $ingress

# ----------------------------------------------------------------------------
# Core interfaces, core_clk
# ----------------------------------------------------------------------------
set outside [at_mean_arrival core_clk]

set schedule [get_ports {sched_go sched_mode[*] sched_bundle[*] sched_pilot[*]}]
set_input_delay {*}$outside -max 600.0 $schedule
set_input_delay {*}$outside -min 0.0   $schedule

set head [get_ports {smp_ready smp_head smp_slot[*] smp_symbol[*] smp_aligned}]
set_output_delay {*}$outside -max 450.0 $head
set_output_delay {*}$outside -min 0.0   $head

set partial [get_ports {ps_data[*] ps_valid ps_kind ps_lost}]
set_output_delay {*}$outside -max 350.0 $partial
set_output_delay {*}$outside -min 0.0   $partial

set estimate_out [get_ports {est_addr[*] est_ce[*] est_we est_wdata[*]}]
set_output_delay {*}$outside -max 350.0 $estimate_out
set_output_delay {*}$outside -min 0.0   $estimate_out

set strap [get_ports {part_id[*]}]
set_input_delay {*}$outside -max 600.0 $strap
set_input_delay {*}$outside -min 0.0   $strap

set estimate_in [get_ports {est_rdata[*]}]
set_input_delay {*}$outside -max 700.0 $estimate_in
set_input_delay {*}$outside -min 0.0   $estimate_in

set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 500.0 $scan_inputs
set_input_delay {*}$outside -min 0.0   $scan_inputs

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 500.0 $scan_outputs
set_output_delay {*}$outside -min 0.0   $scan_outputs

# ----------------------------------------------------------------------------
# Ring, ring_clk
# ----------------------------------------------------------------------------
set outside [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$outside -max 5000.0 $ring_inputs
set_input_delay {*}$outside -min 0.0    $ring_inputs

set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$outside -max 5000.0 $ring_outputs
set_output_delay {*}$outside -min 0.0    $ring_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Each reset enters only its synchronizer, whose first stage clears at once
# and releases on the next edge. The bound keeps the release inside a cycle
# of the fastest clock, and hold is meaningless on an asynchronous input.
set resets [get_ports {core_rst_n rx_rst_n ring_rst_n}]
set_max_delay 889.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Ingress FIFO pointers and words, Gray coded or held stable behind a
# synchronized pointer. The bound is the core period in both directions, so
# the bits of one pointer never arrive a core cycle apart.
set_max_delay 889.0 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay 889.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# Ring node handshake, request synchronized and data held until acknowledged
set_max_delay 889.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 889.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
