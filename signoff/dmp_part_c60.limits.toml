# ============================================================================
# dmp_part_c60.limits.toml
# Sign-off limits of the 60 MHz-carrier partition
# ============================================================================

kind = "block"
kit = "asap7"
cells = 42000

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
# Outline, fixed at RTL freeze (104.328 x 65.88 um die, 6,873.1 um2)
# ----------------------------------------------------------------------------
[[goal]]
figure = "die_area_um2"
min = 6870.0
max = 6876.0
