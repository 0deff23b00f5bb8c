include = "signoff/cms_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/cms_top/synth.v"

# Source/prediction and residual banks
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The hardened tile, eight copies
[[macro]]
name = "cms_tile"
lef = "build/flow/cms_tile/views/cms_tile.lef"
lib = { slow = "build/flow/cms_tile/views/cms_tile_SS.lib", typical = "build/flow/cms_tile/views/cms_tile_TT.lib", fast = "build/flow/cms_tile/views/cms_tile_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/cms_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cms_top.sdc"]

# Scan ports: 30% of their clock's period outside, in both modes
[[timing.port]]
name = "scan_*"
input_pct = [0, 30]
output_pct = [0, 30]

# Functional ports keep their budgets in shift mode
[[timing.port]]
name = "ld_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan flops and the top's own chains are added in layout; the RTL has every scan port
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after the floorplan and stitches the chains after placement"
