# Tile clock tree, then setup and hold repair at the slow and fast corners
set corners {SS FF}
source flow/cms_tile/setup.tcl
source flow/common/reports.tcl

# The platform prices clock wires at 51 ohm/um, but the tree is routed on M4 and M5.
set_wire_rc -clock -layer M5
set_routing_layers -signal $routing_layers -clock $clock_layers

# Tree
set clock_tree_options {}
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)/clock_tree.tcl
}
clock_tree_synthesis -buf_list $clock_buffers {*}$clock_tree_options

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc constraints/cms_tile.sdc
set_propagated_clock [all_clocks]

# Repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
timing_ends 7_clock_before min $hold_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose
source flow/common/supplies.tcl

estimate_parasitics -placement
stage_reports 7_clock
clock_arrivals 7_clock $port_groups

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
