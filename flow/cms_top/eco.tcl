# ECO round on the routed top: repair what extraction shows, then route the changed nets
set corners {SS FF}
set ::clock_tree_built 1
source flow/cms_top/setup.tcl
source flow/common/reports.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers

# Misses on extracted wires
if {$signoff_extraction} {
  source flow/common/signoff_extraction.tcl
  read_signoff_extraction [file rootname $::env(FLOW_INPUT)].def $::env(FLOW_OUTPUT)_input.spef
} else {
  set_extraction_rules_file $platform/rcx_patterns.rules
  extract_parasitics -for_timing
}
stage_reports 8_eco_before
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
# Hold repair before routing keeps the margin on estimated wires and pads nothing beyond it, so
# the round also takes hold that extraction leaves under the margin.
foreach scene [sta::scenes] {
  if {[sta::worst_slack_scene $scene max] < 0} {
    incr misses
  }
  if {[sta::worst_slack_scene $scene min] < 1e-12 * $hold_margin} {
    incr misses
  }
}
puts "ECO: $misses kinds of miss"

# Repair and incremental route
if {$misses} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0
  repair_hold $hold_margin
  detailed_placement
  global_route -end_incremental
  source flow/common/supplies.tcl
  detailed_route -output_drc $::env(FLOW_REPORTS)/8_eco_drc.rpt
  extract_parasitics -for_timing
  stage_reports 8_eco_after
}

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
