# ============================================================================
# dmp_top_lp.limits.toml
# Sign-off limits of the top level, low-power revision
# ============================================================================

kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 1.6, fakeram_256x64 = 0.9 }

# ----------------------------------------------------------------------------
# Clocks, scan shift first
# ----------------------------------------------------------------------------
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.010, 0.0267]

[[timing.clock]]
name = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
modes = ["func"]
period_ns = 2.0345
uncertainty_ns = [0.010, 0.0611]

[[timing.clock]]
name = ["fh_clk"]
modes = ["func"]
period_ns = 2.56
uncertainty_ns = [0.010, 0.0768]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# ----------------------------------------------------------------------------
# Port budgets, functional mode
# ----------------------------------------------------------------------------
[[timing.port]]
name = ["rx0_*", "rx1_*", "rx2_*", "rx3_*"]
modes = ["func"]
input_ns = [0.0, 0.81]

[[timing.port]]
name = ["fh_t*"]
modes = ["func"]
input_ns = [0.0, 1.28]
output_ns = [0.0, 1.28]

[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# ----------------------------------------------------------------------------
# Port budgets, scan shift
# ----------------------------------------------------------------------------
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ----------------------------------------------------------------------------
# Drivers and loads, every port and mode
# ----------------------------------------------------------------------------
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Sustained throughput of the workload run
# ----------------------------------------------------------------------------
[[goal]]
figure = "bench_mre_per_s"
min = 92.0

# ----------------------------------------------------------------------------
# Outline of the 1.125 GHz block, kept by the revision (520.45 x 259.74 um die, 135,181.7 um2)
# ----------------------------------------------------------------------------
[[goal]]
figure = "die_area_um2"
min = 135150.0
max = 135200.0

# ----------------------------------------------------------------------------
# Workload power at TT, partitions and macros included (block: 109.27 mW)
# ----------------------------------------------------------------------------
[[goal]]
figure = "power_mw"
max = 75.0
