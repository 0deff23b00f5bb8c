# Tile design, views and settings for every stage
set build $::env(FLOW_BUILD)
source flow/common/views.tcl

if {[info exists ::env(FLOW_INPUT)]} {
  read_db $::env(FLOW_INPUT)
} else {
  source flow/common/lef.tcl
  read_verilog $build/synth.v
  link_design cms_tile
}

read_sdc constraints/cms_tile.sdc
# Behind the tree the clocks are propagated, and port budgets count from their mean arrival
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
# Gate inputs are timed one by one at every stage, as sign-off times them (the hook says how).
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)/timer.tcl
}

# Cells left to repair
# Flops stay LVT and plain until the scan swap, and clock gates come only from the RTL.
set_dont_use {*DFFHQx4_* *DFFLQx4_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL* DLL*}
source flow/common/hold.tcl

# Floorplan
# The tile's cells grow from synthesis to routing by scan, the clock tree and repair. The growth is
# that of the routed tile of run R11 of runs/recovery.rst, release 1.1's flow at the release 1.0
# outline, where the placed tile filled only 56.7%: 1,251.1 um2 synthesized, 1,421.6 um2 routed.
set utilization 0.58
set growth 0.136
set aspect 1.5
set core_margin 0.54

# Spare cells of the plan (scripts/spare_plan.py --summary), placed after global placement
set spare_area 18.17
set spare_plan_options {}
set pin_layer M4
set routing_layers M2-M5

# Scan chains by clock: scan_in and scan_out bits of each
set scan_chains {clk {0 1}}
set scan_port_buffer BUFx2_ASAP7_75t_R
# Flops that may not end a chain: none
set scan_end_avoid {}

# Placement
set place_density 0.66

# Clock tree, skew limit in ps
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_skew 20
set clock_layers M4-M5

# Repair, in ps
set setup_margin 10
set hold_margin 6

# Routing
# Extraction after routing by the router's own rules (0) or as sign-off extracts (1)
set signoff_extraction 0
set layer_adjustments {M2-M5 0.25}

# Interfaces whose registers share one clock arrival, for the reports
set port_groups {replay rp_* sums acc_*}

# Settings of a speed grade or a derivative
if {[info exists ::env(FLOW_SETTINGS)] && [file exists flow/cms_tile/$::env(FLOW_SETTINGS).tcl]} {
  source flow/cms_tile/$::env(FLOW_SETTINGS).tcl
}
