# Top design, views and settings for every stage
set build $::env(FLOW_BUILD)
# A derivative reads the product's tile
set tile_views [file dirname $build]/cms_tile/views
if {[info exists ::env(FLOW_TILE_VIEWS)]} {
  set tile_views $::env(FLOW_TILE_VIEWS)
}
source flow/common/views.tcl
foreach corner $corners {
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $tile_views/cms_tile_$corner.lib
}

if {[info exists ::env(FLOW_INPUT)]} {
  read_db $::env(FLOW_INPUT)
} else {
  source flow/common/lef.tcl
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $tile_views/cms_tile.lef
  read_verilog $build/synth.v
  link_design cms_top
}

read_sdc constraints/cms_top.sdc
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
# The top's own cells grow from synthesis to routing by scan, the clock tree and repair. The growth
# is that of the routed run R9 of runs/recovery.rst, release 1.1's flow at the release 1.0 outline:
# 2,916.0 um2 synthesized, 3,668.1 um2 routed.
set utilization 0.54
set growth 0.258
set aspect 1.3
set core_margin 0.54

# Spare cells of the plan (scripts/spare_plan.py --summary), placed after global placement
set spare_area 84.75
set spare_plan_options {}
set routing_layers M2-M7
set horizontal_pin_layer M6
set vertical_pin_layer M7
# Outline and signal pins of release 1.2's top, so that later releases drop into its place
set outline_rows 774
set outline_sites 4944
set pin_table flow/cms_top/pins_release_1_2.txt

# Macros never abut. The lowest pin of an upper SRAM (rd_out[0], 0.048 um from its edge) is out
# of the router's reach when it sits on the lower SRAM's obstruction, so the gap parts the SRAMs
# of a stack, and the residual stack from tile column 1.
set sram_gap 1.08

# Channel between tile columns 2 and 3, and the least S1 corridor beside the keep-out
set tile_channel 4.0
set corridor 6.0

# Keep-out for the process and thermal monitor, from the lower-left corner of the die
set keep_out_size 30.0
set keep_out_x 0.40
set keep_out_y 0.60
set keep_out_halo 2.0

# Placement
set place_density 0.62

# Scan chains by clock: scan_in and scan_out bits of each
set scan_chains {clk {16 17 18 19 20 21} reg_clk {22}}
set scan_port_buffer BUFx2_ASAP7_75t_R
# Flops that may not end a chain: none
set scan_end_avoid {}

# Clock tree, skew limit in ps
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_skew 25
# Clock pins of the SRAMs ahead of the registers, in ps at the slow corner. Built 30 ps ahead, the
# tree held 74 more clock buffers and the top 30 um2 more cells, for 130 fewer repair cells and no
# fewer hold cells, so the SRAMs are clocked with the registers (runs/recovery.rst).
set sram_clock_advance 0
set clock_layers M4-M7

# Repair, in ps
set setup_margin 10
set hold_margin 4

# Routing
# Extraction after routing by the router's own rules (0) or as sign-off extracts (1)
set signoff_extraction 0
# M6 and M7 keep all their tracks. They carry only the nets that cross the SRAMs and tiles, and
# even derated by 15% they overflowed by two tracks over the residual SRAMs' pin edge.
set layer_adjustments {M2-M5 0.25 M6-M7 0.0}

# Interfaces whose registers share one clock arrival, for the reports
set port_groups {load ld_* result res_* register cfg_*}

# Settings of a speed grade or a derivative
if {[info exists ::env(FLOW_SETTINGS)] && [file exists flow/cms_top/$::env(FLOW_SETTINGS).tcl]} {
  source flow/cms_top/$::env(FLOW_SETTINGS).tcl
}
