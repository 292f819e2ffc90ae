include = "signoff/itt.limits.toml"
design = "design.json"
patience = 2

# Both clocks come from the chip's divider with rising edges aligned
related_clocks = [["core_clk", "axi_clk"], ["scan_core_clk", "scan_axi_clk"]]

[files]
synth = "build/itt/1_synth.v"
def = "build/itt/6_final.def"
gds = "build/itt/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/itt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/itt_shift.sdc"]

# SRAMs of the background and trajectory stores
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously from outside and released through a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester drives each reset port on its own domain's clock"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched by location after global placement, so the RTL leaves scan_in unread and ties scan_out low"

# Power
# Feed points where the chip's TopMetal2 crosses the block's TopMetal1 straps, at the pitch of the integration notes
[power]
mode = "func"
sources.VDD = []
sources.VSS = []
