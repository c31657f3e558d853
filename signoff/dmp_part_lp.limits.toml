# ============================================================================
# dmp_part_lp.limits.toml
# Sign-off limits of the partition, low-power revision
# ============================================================================

kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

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
name = ["rx_clk"]
modes = ["func"]
period_ns = 2.0345
uncertainty_ns = [0.010, 0.0611]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# ----------------------------------------------------------------------------
# Outline of the 1.125 GHz block, kept by the revision (113.616 x 71.28 um die, 8,098.5 um2)
# ----------------------------------------------------------------------------
[[goal]]
figure = "die_area_um2"
min = 8095.0
max = 8100.0

# ----------------------------------------------------------------------------
# Workload power at TT, no higher than the block's 8.26 mW of release 1.0
# ----------------------------------------------------------------------------
[[goal]]
figure = "power_mw"
max = 8.26
