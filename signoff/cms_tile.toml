include = "signoff/cms_tile.limits.toml"
design = "designs/cms_tile.json"

[files]
synth = "build/flow/cms_tile/synth.v"
def = "build/flow/cms_tile/9_final.def"
gds = "build/flow/cms_tile/cms_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/cms_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cms_tile.sdc"]

# Tile boundary: the top keeps 650 ps each way for its stub registers and wires
[[timing.port]]
name = "*"
input_ns = [0.03, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Scan flops and chains are added in layout; the RTL has the scan ports, outputs tied low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after the floorplan and stitches the chains after placement"

# Targets of release 1.1, against release 1.0's figures (runs/recovery.rst). The count of repair
# buffers is the project's own check (make repair-buffers), since sign-off has no such figure.
[[goal]]
figure = "power_mw"
max = 4.65
