# ============================================================================
# dmp_top_lp.func.sdc
# Top-level constraints, functional mode, low-power revision
# ============================================================================
# The block's constraints unchanged: the revision keeps its clocks, modes and
# port budgets.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 889.0  [get_ports core_clk]
create_clock -name fh_clk   -period 2560.0 [get_ports fh_clk]
create_clock -name ring_clk -period 10000  [get_ports ring_clk]
foreach index {0 1 2 3} {
    create_clock -name rx_clk$index -period 2034.5 [get_ports rx_clk$index]
}

set_clock_uncertainty -setup 26.7  [get_clocks core_clk]
set_clock_uncertainty -setup 61.1  [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
set_clock_uncertainty -setup 76.8  [get_clocks fh_clk]
set_clock_uncertainty -setup 300.0 [get_clocks ring_clk]
set_clock_uncertainty -hold  10.0  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls held off, so every tree runs from its own pin
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Each partition gates its scan outputs with scan_en, so they rest at 0 here.
# Its timing view leaves scan_en free to keep their arcs for shift. The
# testbench checks scan_out at 0 on the final netlist in every func run.
set_case_analysis 0 [get_pins {u_part*/scan_out[*]}]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_load 10.0 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so they carry twice the cell derate
set memories [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late  1.10 -cell_delay $memories

# ----------------------------------------------------------------------------
# Ingress, rx_clk0 to rx_clk3
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

foreach index {0 1 2 3} {
    set ingress [get_ports "rx${index}_data[*] rx${index}_valid rx${index}_first"]
    set outside [at_mean_arrival rx_clk$index]
    set_input_delay {*}$outside -max 810.0 $ingress
    set_input_delay {*}$outside -min 0.0   $ingress
}

# ----------------------------------------------------------------------------
# Fronthaul egress, fh_clk
# ----------------------------------------------------------------------------
set outside [at_mean_arrival fh_clk]

set egress_inputs [get_ports {fh_tready}]
set_input_delay {*}$outside -max 1280.0 $egress_inputs
set_input_delay {*}$outside -min 0.0    $egress_inputs

set egress_outputs [get_ports {fh_tdata[*] fh_tkeep[*] fh_tlast fh_tuser fh_tvalid}]
set_output_delay {*}$outside -max 1280.0 $egress_outputs
set_output_delay {*}$outside -min 0.0    $egress_outputs

# ----------------------------------------------------------------------------
# Descriptors and test ports, core_clk
# ----------------------------------------------------------------------------
set outside [at_mean_arrival core_clk]

set descriptor_inputs [get_ports {desc_data[*] desc_valid}]
set_input_delay {*}$outside -max 400.0 $descriptor_inputs
set_input_delay {*}$outside -min 0.0   $descriptor_inputs

set descriptor_outputs [get_ports {desc_ready}]
set_output_delay {*}$outside -max 400.0 $descriptor_outputs
set_output_delay {*}$outside -min 0.0   $descriptor_outputs

set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max 400.0 $scan_inputs
set_input_delay {*}$outside -min 0.0   $scan_inputs

set scan_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 400.0 $scan_outputs
set_output_delay {*}$outside -min 0.0   $scan_outputs

# ----------------------------------------------------------------------------
# Ring, ring_clk
# ----------------------------------------------------------------------------
set outside [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$outside -max 4500.0 $ring_inputs
set_input_delay {*}$outside -min 0.0    $ring_inputs

set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$outside -max 4500.0 $ring_outputs
set_output_delay {*}$outside -min 0.0    $ring_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Each reset enters only synchronizers, at the top and inside the
# partitions, whose first stage clears at once and releases on the next
# edge. The bound keeps the release inside a cycle of the fastest clock, and
# hold is meaningless on an asynchronous input.
set resets [get_ports {core_rst_n fh_rst_n ring_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}]
set_max_delay 889.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Egress FIFO pointers and words, Gray coded or held stable behind a
# synchronized pointer. The bound is the core period in both directions, so
# the bits of one pointer never arrive a core cycle apart.
set_max_delay 889.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fh_clk]
set_max_delay 889.0 -ignore_clock_latency -from [get_clocks fh_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fh_clk]
set_false_path -hold -from [get_clocks fh_clk] -to [get_clocks core_clk]

# Some of each partition's scan chains start in its ingress tree, so a chain
# input reaches an rx_clk register through the partition's view. The path lives
# only in shift, and is bounded here like any crossing.
foreach index {0 1 2 3} {
    set_max_delay 889.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$index]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$index]
}

# Scan inputs into the fronthaul, ingress and ring trees. The chains that
# start on those trees take these paths in shift only, since scan_en holds
# every scan input unselected in func. The bound of one shift period keeps
# them timed without the core period, which their hold in shift cannot meet.
set scan_trees [get_clocks {fh_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk}]
set_max_delay 5000.0 -ignore_clock_latency -from $scan_inputs -to $scan_trees
set_false_path -hold -from $scan_inputs -to $scan_trees

# Top ring node handshake, request synchronized and data held until acknowledged
set_max_delay 889.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 889.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
