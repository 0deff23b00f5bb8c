include = ["signoff/cms_top.limits.toml", "signoff/cms_top_common.toml"]
name = "cms_top_portrait"
# Release 1.2.1's function: the patched RTL's copy (make eco-rtl) at the product's clocks
design = "build/eco/design.json"

[files]
synth = "build/flow_portrait/cms_top/synth.v"
def = "build/flow_portrait/cms_top/9_final.def"
gds = "build/flow_portrait/cms_top/cms_top.gds"

# Release 1.2's tile, eight copies, as the product's build and reference check hold it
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

# Targets of the portrait derivative (release 1.4): the product's power, and the product's own cell
# area with up to 100 um2 of spares over release 1.2's
[[goal]]
figure = "power_mw"
max = 81.04

[[goal]]
figure = "own_power_mw"
value = "clock_power_mw + combinational_power_mw + sequential_power_mw"
max = 12.39

[[goal]]
figure = "cell_area_um2"
max = 4000

[[goal]]
figure = "die_area_um2"
max = 58200
