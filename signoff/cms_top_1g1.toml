include = ["signoff/cms_top.limits.toml", "signoff/cms_top_common.toml"]
name = "cms_top_1g1"
# The grade's design description (make grade-designs): release 1.2.1's patched RTL, the core clock
# at 0.908 ns (flow/grade_1g1.mk says why not 0.909) and the register clock at four core periods,
# 3.632 ns, as the testbench runs it
design = "build/flow_1g1/design.json"

[files]
synth = "build/flow_1g1/cms_top/synth.v"
def = "build/flow_1g1/cms_top/9_final.def"
gds = "build/flow_1g1/cms_top/cms_top.gds"

# The grade's tile, eight copies
[[macro]]
name = "cms_tile"
lef = "build/flow_1g1/cms_tile/views/cms_tile.lef"
gds = "build/flow_1g1/cms_tile/cms_tile.gds"
lib = { slow = "build/flow_1g1/cms_tile/views/cms_tile_SS.lib", typical = "build/flow_1g1/cms_tile/views/cms_tile_TT.lib", fast = "build/flow_1g1/cms_tile/views/cms_tile_FF.lib" }
report = "build/signoff/cms_tile_1g1/report.json"

[[mode]]
name = "func"
sdc = ["constraints/cms_top.sdc"]
vars = { CORE_PERIOD = "908" }

[[mode]]
name = "shift"
sdc = ["constraints/cms_top.sdc"]
vars = { CORE_PERIOD = "908" }

# A drop-in for release 1.2.1: the outline and every pin of release 1.2's top, built in the same run
[frozen]
start = "build/flow/cms_top/9_final.def"
keep = ["pins", "outline"]
reason = "the 1.1 GHz grade takes the place of the 1.0 GHz macro, so its outline and pins are release 1.2's"

# Targets of the 1.1 GHz grade (release 1.3)
[[goal]]
figure = "period_ns"
max = 0.909

# At most 5% more energy per pass than release 1.2, with the SRAMs' 5 mW estimates unscaled
[[goal]]
figure = "power_mw"
max = 89.3

[[goal]]
figure = "own_power_mw"
value = "clock_power_mw + combinational_power_mw + sequential_power_mw"
max = 13.1

# Growth inside release 1.2's outline
[[goal]]
figure = "cell_area_um2"
max = 3950

[[goal]]
figure = "die_area_um2"
max = 56308
