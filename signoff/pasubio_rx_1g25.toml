# ==========================================================================
# pasubio_rx_1g25.toml  Sign-off configuration of the 1.25 GHz speed grade
# ==========================================================================

include = ["signoff/pasubio_rx_1g25.limits.toml", "signoff/feed_points.toml"]
design  = "design_pasubio_rx_1g25.json"

# ctl_clk is core_clk divided by two outside the block, on the same PLL
related_clocks = [["core_clk", "ctl_clk"]]

[files]
synth = "build/pasubio_rx_1g25/synth/pasubio_rx.v"
def   = "build/pasubio_rx_1g25/layout/results/asap7/pasubio_rx/base/6_final.def"
gds   = "build/pasubio_rx_1g25/layout/results/asap7/pasubio_rx/base/6_final.gds"

# ==========================================================================
# Modes
# ==========================================================================

# The constraints take this level's periods from constraints/level_pasubio_rx_1g25.sdc.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { BLOCK_LEVEL = "pasubio_rx_1g25" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { BLOCK_LEVEL = "pasubio_rx_1g25" }

# Scan ports in functional mode, where the chains are idle. The
# specification gives them no budget, so half a core period stands.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Tester budgets of the shift mode, which the specification leaves open
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.5, 1.0]
output_ns = [0.0, 1.0]

# ==========================================================================
# Memories
# ==========================================================================

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# ==========================================================================
# Scan
# ==========================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained after placement"

# ==========================================================================
# Structure
# ==========================================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches stand at every change of clock domain in a scan chain"

[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_arprot*", "axi_awprot*", "axi_wdata[30]", "axi_wdata[31]"]
reason = "only aligned accesses are defined, the protection bits are ignored and no register has bits 31:30, as the interface states"

# ==========================================================================
# Crossings
# ==========================================================================

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "ctl_rst_n", "lane_rst_n*"]
reason = "each reset port is asynchronous and enters the two-stage synchronizer of its own domain, and each lane reset port also one on core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo*.write_gray", "u_fifo*.read_gray"]
reason = "Gray pointers of the lane FIFOs, which change by one code at a time"

[[crossing]]
scheme = "synchroniser"
from   = ["u_deskew.flush_req", "u_fifo*.flush_ack_lane", "u_lane*.locked", "u_rst_lane*.stage*"]
reason = "levels of the flush handshake, the lane lock and the lane reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo*.event_toggle", "u_fifo*.marker_toggle"]
reason = "toggles of the lane events and of the marker record handover"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo*.flag_store", "u_fifo*.marker_valid", "u_fifo*.marker_seq", "u_fifo*.marker_ptr"]
reason = "flag store entries read behind the synchronized write pointer, and the marker record held stable and copied when its toggle arrives"

[[crossing]]
scheme = "static"
from   = ["u_regs.lock_count"]
to     = ["u_lane*.u_search.lock_threshold"]
reason = "LOCK_COUNT changes only while the link sleeps and each lane samples it only while held in flush"
