# ============================================================================
# dmp_part_lp.toml
# Sign-off configuration of the partition, low-power revision
# ============================================================================

include = "signoff/dmp_part_lp.limits.toml"
design = "$design"

[vars]
design = "designs/dmp_part_lp.json"

[files]
# The revision places the block's synthesized netlist, as the partition has no
# change of its own.
synth = "build/dmp_part/synth.v"
def = "build/dmp_part_lp/final.def"
gds = "build/dmp_part_lp/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/dmp_part_lp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmp_part_lp.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, derived from the top's floorplan and clock plan
# ----------------------------------------------------------------------------
[[timing.port]]
name = ["rx_data*", "rx_valid", "rx_first"]
modes = ["func"]
input_ns = [0.0, 0.85]

[[timing.port]]
name = ["part_id*", "sched_*"]
modes = ["func"]
input_ns = [0.0, 0.60]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = ["est_rdata*"]
modes = ["func"]
input_ns = [0.0, 0.70]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ps_*"]
modes = ["func"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["est_addr*", "est_ce*", "est_we", "est_wdata*"]
modes = ["func"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.50]

# The ring passes from one partition to the next across a 10 um channel, so
# each side keeps half of the 10 ns period. The 4.5 ns of the top's limits
# binds the top's own ring ports, not these.
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Macros of the top's testbench, which exercises the partition where it stands
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched after global placement; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each raw reset enters only two-stage reset synchronizers, in its own domain and as a copy in each domain that shares a FIFO or handshake with it"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode holds every synchronized reset inactive, so in shift the raw resets clear only the synchronizer flip-flops, which are off the chains"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray*", "u_fifo.rd_gray*"]
reason = "Gray-coded ingress FIFO pointers, one dmp_sync_bit per bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.flush_request", "u_fifo.flush_ack"]
reason = "four-phase flush handshake between the write and read sides"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.access_req", "u_ring_node.access_ack", "u_ring_node.u_core_reset.sync_q*"]
reason = "ring node request and acknowledge, four-phase, and the core domain's running state seen from ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["part_id_q"]
reason = "the partition number is a strap, registered in core_clk and synchronized into ring_clk for the ID register"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry*"]
reason = "ingress FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.frame_write", "u_ring_node.frame_addr", "u_ring_node.frame_data"]
reason = "ring request held while the synchronized request is raised, captured behind a clock gate enabled from it"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.resp_rdata", "u_ring_node.resp_err"]
reason = "register response held in the core domain until the synchronized acknowledge is seen"
