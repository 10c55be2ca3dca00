# ==========================================================================
# pasubio_rx.toml  Sign-off configuration of the flat block
# ==========================================================================

include = "signoff/pasubio_rx.limits.toml"
design  = "design.json"

# ctl_clk is core_clk divided by two outside the block, on the same PLL
related_clocks = [["core_clk", "ctl_clk"]]

[files]
synth = "build/synth/pasubio_rx.v"
def   = "build/layout/results/asap7/pasubio_rx/base/6_final.def"
gds   = "build/layout/results/asap7/pasubio_rx/base/6_final.gds"

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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
