# Release 1.2.1's ECO of the illegal-size fix on release 1.2's routed top. Retired with release 1.5, whose
# tops are built from synthesis: it runs at commit e1e1b5e, where make eco builds its layout.
include = ["signoff/cms_top.limits.toml", "signoff/cms_top_common.toml"]
name = "cms_top_eco"
# The patched RTL's copy: the bench, gate simulation, coverage, mutants and the rtl check run on it
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/synth.v"
def = "build/flow/cms_top_eco/11_final.def"
gds = "build/flow/cms_top_eco/cms_top.gds"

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

# ECO of release 1.2.1 on release 1.2's routed top. In the spares and metal alone the fix missed
# setup by 1.5 ns (runs/eco.rst), so it places new cells beside the logic: the base layers change,
# the pins, the outline and the clock tree do not, and no flop is added.
[frozen]
start = "build/flow/cms_top/9_final.def"
keep = ["pins", "outline", "clock_tree"]
reason = "the illegal-size fix places new logic cells on the signed-off base and keeps its pins, outline and clock tree"

# Release 1.2's targets hold; the cells that the ECO adds and the nets that it routes again are recorded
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

[[goal]]
figure = "added_cells"
value = "cells_added"

[[goal]]
figure = "rerouted_nets"
value = "nets_rerouted"
