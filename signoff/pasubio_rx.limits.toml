# Pasubio-RX sign-off limits, from the specification

kind = "block"
kit  = "asap7"

# Planned size is about 48,000 placed cells. This is a ceiling at twice that.
cells = 96000

[limits]
# The chip keeps 0.5% of the 3% on each rail for its own levels down to
# the block's feed points (specification, IR drop), so the block has 2.5%.
ir_drop_pct = 2.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Memory power for the static IR analysis, per instance
[power.macro_mw]
fakeregfile_64x64 = 2.0
fakeram_256x64    = 3.5

# Clocks, functional mode. Setup uncertainty is 3% of each period, hold 10 ps.
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.889
uncertainty_ns = [0.010, 0.0267]

[[timing.clock]]
name           = ["ctl_clk"]
modes          = ["func"]
period_ns      = 1.778
uncertainty_ns = [0.010, 0.0533]

[[timing.clock]]
name           = ["lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3"]
modes          = ["func"]
period_ns      = 2.963
uncertainty_ns = [0.010, 0.0889]

# Clock, scan shift mode. One test clock on all six clock ports.
[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.010, 0.150]

# West edge, PHY lanes, launched on each lane's own clock at the pin
[[timing.port]]
name     = ["phy_lane*"]
modes    = ["func"]
input_ns = [0.10, 1.19]
against  = "pin"

# East edge, pixel stream and descriptor port to the frame-buffer controller
[[timing.port]]
name      = ["pix_*", "desc_*"]
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [-0.025, 0.355]

# South edge, AXI4-Lite and sideband on ctl_clk
[[timing.port]]
name      = ["axi_*", "sb_*"]
modes     = ["func"]
input_ns  = [0.0, 0.71]
output_ns = [0.0, 0.71]

# Drivers and loads of every port in both modes
[[timing.port]]
name    = ["*"]
modes   = ["func", "shift"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained workload: four lane blocks every 11 core cycles
[[goal]]
figure = "bench_lane_blocks_per_cycle"
min    = 0.36

# Aligned latency: 5 lane cycles plus 12 core cycles, output ready
[[goal]]
figure = "bench_latency_ns"
max    = 25.483

# Backlog drain with the output ready: one lane block per core cycle
[[goal]]
figure = "bench_drain_blocks_per_cycle"
min    = 0.98

# Die outline at 54% starting utilization, 1.3 tall to 1 wide, with the
# scan cells in: 114.21 x 148.47 um at RTL freeze
[[goal]]
figure = "die_area_um2"
max    = 16960

# Power recovery: the workload's power at least 10% below release 1.3's
# 64.60 mW (run r21)
[[goal]]
figure = "power_mw"
max    = 58.1
