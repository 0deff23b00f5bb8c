# Top clock tree, then setup and hold repair at the slow and fast corners
set corners {SS FF}
source flow/cms_top/setup.tcl
source flow/common/reports.tcl

set_wire_rc -clock -layer M5
set_routing_layers -signal $routing_layers -clock $clock_layers

# Tree
# The tiles are sinks whose Liberty gives their own insertion delay, and the tree builder reaches
# their clock pins that much earlier than the top's registers. It balances the SRAM clock pins
# with the registers as it builds, so they stay on the clock net. Taken off the net and hung on
# the nearest ungated leaf afterwards, they came 35 to 108 ps late at SS.
# The SRAMs ask for 50 ps of hold at every corner. Their clock pins can be built sram_clock_advance
# ahead of the registers that launch into them and capture from them, so that the clock meets part
# of that hold: the read paths gain that time, and the write paths, which have over 100 ps to spare
# at SS, lose it (runs/recovery.rst).
set pin_latencies 0
if {$sram_clock_advance > 0} {
  set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "is_clock"]
  set_clock_latency [expr {-$sram_clock_advance}] $sram_clock_pins
  set pin_latencies 1
}
set clock_tree_options {}
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)/clock_tree.tcl
}
clock_tree_synthesis -buf_list $clock_buffers {*}$clock_tree_options

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc constraints/cms_top.sdc
set_propagated_clock [all_clocks]

# Repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
# Slack beyond the margin goes back into area and power: smaller and slower cells off the late paths
repair_timing -recover_power 100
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
