# Global route, repair on its parasitics, antennas, detailed route
set corners {SS FF}
set ::clock_tree_built 1
source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/common/reports.tcl
set reports $::env(FLOW_REPORTS)

set_wire_rc -clock -layer M5
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# The platform gives M8 and M9 no resistance. These are the extraction rules' values, with M7's
# capacitance, so that estimates and the grid's own analysis can run.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Global route
global_route -verbose -congestion_report_file $reports/8_route_congestion.rpt
estimate_parasitics -global_routing
stage_reports 8_global

# Repair on global routes
# repair_design runs only where a limit is broken. Without one it still buffers long nets and
# nets over the macros for the crosstalk that routing may add: 5,900 buffers at the top, which
# then lost 120 ps of setup in detailed routing.
global_route -start_incremental
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]} {
  repair_design
}
repair_timing -setup -setup_margin $setup_margin
timing_ends 8_global_before min $hold_margin
repair_hold $hold_margin
detailed_placement
global_route -end_incremental
source flow/common/supplies.tcl

# Antennas
repair_antennas
check_antennas -report_file $reports/8_route_antennas.rpt

# Detailed route
detailed_route -output_drc $reports/8_route_drc.rpt

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
stage_reports 8_route
