include = "signoff/cms_tile.limits.toml"
name = "cms_tile_1g1"
# The grade's design description (make grade-designs): the tile's RTL with a 0.908 ns clock
design = "build/flow_1g1/cms_tile.json"

[files]
synth = "build/flow_1g1/cms_tile/synth.v"
def = "build/flow_1g1/cms_tile/9_final.def"
gds = "build/flow_1g1/cms_tile/cms_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/cms_tile.sdc"]
vars = { CORE_PERIOD = "908" }

[[mode]]
name = "shift"
sdc = ["constraints/cms_tile.sdc"]
vars = { CORE_PERIOD = "908" }

# Tile boundary: the top keeps 65% of the period each way for its stub registers and wires,
# 590.2 ps at the 0.908 ns that the grade is timed at (flow/grade_1g1.mk)
[[timing.port]]
name = "*"
input_ns = [0.03, 0.5902]
output_ns = [0.0, 0.5902]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Scan flops and chains are added in layout; the RTL has the scan ports, outputs tied low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after the floorplan and stitches the chains after placement"

# Targets of the 1.1 GHz grade (release 1.3)
[[goal]]
figure = "period_ns"
max = 0.909

# At most 5% more energy per pass than release 1.2 (4.638 mW at 1.0 GHz)
[[goal]]
figure = "power_mw"
max = 5.35

# Height of release 1.2, growth in width only
[[goal]]
figure = "die_area_um2"
max = 2625
