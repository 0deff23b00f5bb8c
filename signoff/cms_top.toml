include = ["signoff/cms_top.limits.toml", "signoff/cms_top_common.toml"]
# The patched copy of the RTL (make eco-rtl), which the top is built from
design = "build/eco/design.json"

[files]
synth = "build/flow/cms_top/synth.v"
def = "build/flow/cms_top/9_final.def"
gds = "build/flow/cms_top/cms_top.gds"

# The hardened tile, eight copies
[[macro]]
name = "cms_tile"
lef = "build/flow/cms_tile/views/cms_tile.lef"
gds = "build/flow/cms_tile/cms_tile.gds"
lib = { slow = "build/flow/cms_tile/views/cms_tile_SS.lib", typical = "build/flow/cms_tile/views/cms_tile_TT.lib", fast = "build/flow/cms_tile/views/cms_tile_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/cms_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cms_top.sdc"]

# Targets of release 1.1, against release 1.0's figures (runs/recovery.rst). The count of repair
# buffers is the project's own check (make repair-buffers), since sign-off has no such figure.
[[goal]]
figure = "cell_area_um2"
max = 3900

[[goal]]
figure = "power_mw"
max = 81.04

[[goal]]
figure = "own_power_mw"
value = "clock_power_mw + combinational_power_mw + sequential_power_mw"
max = 12.39

[[goal]]
figure = "die_area_um2"
max = 57976
