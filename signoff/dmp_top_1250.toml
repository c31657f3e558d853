# ============================================================================
# dmp_top_1250.toml
# Sign-off configuration of the top level, 1.25 GHz grade
# ============================================================================

include = "signoff/dmp_top_1250.limits.toml"
design = "$design"

[vars]
design = "designs/dmp_top_1250.json"

# The grade places the block's synthesized top.
[files]
synth = "build/dmp_top/synth.v"
def = "build/dmp_top_1250/final.def"
gds = "build/dmp_top_1250/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/dmp_top_1250.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmp_top_1250.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# Scan ports carry data only in shift. In func they keep the descriptor
# budget so that no path through them goes untimed.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The grade's partition, judged by its own sign-off run
[[macro]]
name = "dmp_part"
lef = "build/dmp_part_1250/dmp_part.lef"
gds = "build/dmp_part_1250/final.gds"
lib = { slow = "build/dmp_part_1250/dmp_part_SS.lib", typical = "build/dmp_part_1250/dmp_part_TT.lib", fast = "build/dmp_part_1250/dmp_part_FF.lib" }
report = "build/signoff/dmp_part_1250/report.json"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Bumps stand where a rail's M9 and M8 straps cross, on a 40 um grid for
# each rail, the VSS grid 10 um north-east of the VDD grid, within the frozen
# 520.45 x 259.74 um die. Both lists are generated from the routed DEF by
# scripts/bump_sites.py --update.
[power]
mode = "func"
sources.VDD = [
    ["M9", 16.08, 16.08], ["M9", 56.08, 16.08], ["M9", 96.08, 16.08], ["M9", 136.08, 16.08],
    ["M9", 176.08, 16.08], ["M9", 216.08, 16.08], ["M9", 256.08, 16.08], ["M9", 296.08, 16.08],
    ["M9", 336.08, 16.08], ["M9", 376.08, 16.08], ["M9", 416.08, 16.08], ["M9", 456.08, 16.08],
    ["M9", 496.08, 16.08], ["M9", 16.08, 56.08], ["M9", 56.08, 56.08], ["M9", 96.08, 56.08],
    ["M9", 136.08, 56.08], ["M9", 176.08, 56.08], ["M9", 216.08, 56.08], ["M9", 256.08, 56.08],
    ["M9", 296.08, 56.08], ["M9", 336.08, 56.08], ["M9", 376.08, 56.08], ["M9", 416.08, 56.08],
    ["M9", 456.08, 56.08], ["M9", 496.08, 56.08], ["M9", 16.08, 96.08], ["M9", 56.08, 96.08],
    ["M9", 96.08, 96.08], ["M9", 136.08, 96.08], ["M9", 176.08, 96.08], ["M9", 216.08, 96.08],
    ["M9", 256.08, 96.08], ["M9", 296.08, 96.08], ["M9", 336.08, 96.08], ["M9", 376.08, 96.08],
    ["M9", 416.08, 96.08], ["M9", 456.08, 96.08], ["M9", 496.08, 96.08], ["M9", 16.08, 136.08],
    ["M9", 56.08, 136.08], ["M9", 96.08, 136.08], ["M9", 136.08, 136.08], ["M9", 176.08, 136.08],
    ["M9", 216.08, 136.08], ["M9", 256.08, 136.08], ["M9", 296.08, 136.08], ["M9", 336.08, 136.08],
    ["M9", 376.08, 136.08], ["M9", 416.08, 136.08], ["M9", 456.08, 136.08], ["M9", 496.08, 136.08],
    ["M9", 16.08, 176.08], ["M9", 56.08, 176.08], ["M9", 96.08, 176.08], ["M9", 136.08, 176.08],
    ["M9", 176.08, 176.08], ["M9", 216.08, 176.08], ["M9", 256.08, 176.08], ["M9", 296.08, 176.08],
    ["M9", 336.08, 176.08], ["M9", 376.08, 176.08], ["M9", 416.08, 176.08], ["M9", 456.08, 176.08],
    ["M9", 496.08, 176.08], ["M9", 16.08, 216.08], ["M9", 56.08, 216.08], ["M9", 96.08, 216.08],
    ["M9", 136.08, 216.08], ["M9", 176.08, 216.08], ["M9", 216.08, 216.08], ["M9", 256.08, 216.08],
    ["M9", 296.08, 216.08], ["M9", 336.08, 216.08], ["M9", 376.08, 216.08], ["M9", 416.08, 216.08],
    ["M9", 456.08, 216.08], ["M9", 496.08, 216.08], ["M9", 16.08, 256.08], ["M9", 56.08, 256.08],
    ["M9", 96.08, 256.08], ["M9", 136.08, 256.08], ["M9", 176.08, 256.08], ["M9", 216.08, 256.08],
    ["M9", 256.08, 256.08], ["M9", 296.08, 256.08], ["M9", 336.08, 256.08], ["M9", 376.08, 256.08],
    ["M9", 416.08, 256.08], ["M9", 456.08, 256.08], ["M9", 496.08, 256.08]
]
sources.VSS = [
    ["M9", 26.08, 26.08], ["M9", 66.08, 26.08], ["M9", 106.08, 26.08], ["M9", 146.08, 26.08],
    ["M9", 186.08, 26.08], ["M9", 226.08, 26.08], ["M9", 266.08, 26.08], ["M9", 306.08, 26.08],
    ["M9", 346.08, 26.08], ["M9", 386.08, 26.08], ["M9", 426.08, 26.08], ["M9", 466.08, 26.08],
    ["M9", 506.08, 26.08], ["M9", 26.08, 66.08], ["M9", 66.08, 66.08], ["M9", 106.08, 66.08],
    ["M9", 146.08, 66.08], ["M9", 186.08, 66.08], ["M9", 226.08, 66.08], ["M9", 266.08, 66.08],
    ["M9", 306.08, 66.08], ["M9", 346.08, 66.08], ["M9", 386.08, 66.08], ["M9", 426.08, 66.08],
    ["M9", 466.08, 66.08], ["M9", 506.08, 66.08], ["M9", 26.08, 106.08], ["M9", 66.08, 106.08],
    ["M9", 106.08, 106.08], ["M9", 146.08, 106.08], ["M9", 186.08, 106.08], ["M9", 226.08, 106.08],
    ["M9", 266.08, 106.08], ["M9", 306.08, 106.08], ["M9", 346.08, 106.08], ["M9", 386.08, 106.08],
    ["M9", 426.08, 106.08], ["M9", 466.08, 106.08], ["M9", 506.08, 106.08], ["M9", 26.08, 146.08],
    ["M9", 66.08, 146.08], ["M9", 106.08, 146.08], ["M9", 146.08, 146.08], ["M9", 186.08, 146.08],
    ["M9", 226.08, 146.08], ["M9", 266.08, 146.08], ["M9", 306.08, 146.08], ["M9", 346.08, 146.08],
    ["M9", 386.08, 146.08], ["M9", 426.08, 146.08], ["M9", 466.08, 146.08], ["M9", 506.08, 146.08],
    ["M9", 26.08, 186.08], ["M9", 66.08, 186.08], ["M9", 106.08, 186.08], ["M9", 146.08, 186.08],
    ["M9", 186.08, 186.08], ["M9", 226.08, 186.08], ["M9", 266.08, 186.08], ["M9", 306.08, 186.08],
    ["M9", 346.08, 186.08], ["M9", 386.08, 186.08], ["M9", 426.08, 186.08], ["M9", 466.08, 186.08],
    ["M9", 506.08, 186.08], ["M9", 26.08, 226.08], ["M9", 66.08, 226.08], ["M9", 106.08, 226.08],
    ["M9", 146.08, 226.08], ["M9", 186.08, 226.08], ["M9", 226.08, 226.08], ["M9", 266.08, 226.08],
    ["M9", 306.08, 226.08], ["M9", 346.08, 226.08], ["M9", 386.08, 226.08], ["M9", 426.08, 226.08],
    ["M9", 466.08, 226.08], ["M9", 506.08, 226.08]
]

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched after global placement; the RTL ties the top's own scan outputs low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "unread_input"
names = ["desc_data[48]", "desc_data[49]", "desc_data[50]", "desc_data[51]", "desc_data[52]", "desc_data[53]", "desc_data[54]", "desc_data[55]", "desc_data[56]", "desc_data[57]", "desc_data[58]", "desc_data[59]", "desc_data[60]", "desc_data[61]", "desc_data[62]", "desc_data[63]"]
reason = "reserved bits of the descriptor beats, which the interface specification says are ignored"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "dmp_mmse"
text = ["(shift_raw > 7'sd47) ? 6'd47 :"]
reason = "shift_raw = s - t + 1 never exceeds 22. G11 and G22 are sums of four 20-bit saturated terms, so they stay below 2^21. Row 0's unbiased determinant is at most a22 times G11, and row 1's at most a11 times G22, so s is at most 21 more than the bit length of that diagonal numerator, and t is at least that bit length. The clamp at 47 is never taken."

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n", "rx_rst_n0", "rx_rst_n1", "rx_rst_n2", "rx_rst_n3"]
to = ["u_part*.core_rst_n", "u_part*.ring_rst_n", "u_part*.rx_rst_n"]
modes = ["func"]
reason = "each partition holds the reset synchronizers of its own domains, whose structure the partition's sign-off checks"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func"]
reason = "scan inputs are selected only while scan_en is 1, which mode func never has"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fh_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each raw reset enters only two-stage reset synchronizers at the top, in its own domain and as a copy in each domain that shares a FIFO or handshake with it; the rx resets reach only the partitions"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fh_rst_n", "ring_rst_n", "rx_rst_n0", "rx_rst_n1", "rx_rst_n2", "rx_rst_n3"]
modes = ["shift"]
reason = "test_mode holds every synchronized reset inactive, so in shift the raw resets clear only the synchronizer flip-flops, which are off the chains"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress_fifo.wr_gray*", "u_egress_fifo.rd_gray*"]
reason = "Gray-coded egress FIFO pointers, one dmp_sync_bit per bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress_fifo.close_req", "u_egress_fifo.close_ack", "u_egress_fifo.u_fh_reset.sync_q*"]
reason = "frame close handshake on a core reset, and the fronthaul side's running state seen from core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_egress_fifo.g_entry*"]
reason = "egress FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.access_req", "u_ring_node.access_ack", "u_ring_node.u_core_reset.sync_q*"]
reason = "top ring node request and acknowledge, four-phase, and the core domain's running state seen from ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.frame_write", "u_ring_node.frame_addr", "u_ring_node.frame_data"]
reason = "ring request held while the synchronized request is raised, captured behind a clock gate enabled from it"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.resp_rdata", "u_ring_node.resp_err"]
reason = "register response held in the core domain until the synchronized acknowledge is seen"
