# Placed timing at the slow corner, after the flow's repair
source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/common/reports.tcl
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# Repair
# repair_design also builds the scan enable's buffer tree.
estimate_parasitics -placement
repair_design
detailed_placement
timing_ends 6_placed_before max 0
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose
source flow/common/supplies.tcl

# Timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded > $reports/setup.rpt
report_checks -path_delay max -group_path_count 1 -format end > $reports/groups.rpt
report_checks -path_delay min -group_path_count 5 > $reports/hold.rpt
report_worst_slack -max > $reports/summary.rpt
report_tns >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.rpt
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops > $reports/check_setup.rpt
if {[file size $reports/check_setup.rpt] > 0} {
  error "Constraints leave gaps, see $reports/check_setup.rpt"
}

# Thresholds
set block [ord::get_db_block]
set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt] && ![string match TAPCELL* $master]} {
    dict incr counts $vt
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set out [open $reports/thresholds.rpt w]
dict for {vt count} $counts {
  puts $out [format "%-3s %7d %6.2f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
puts $out [format "all %7d" $cells]
close $out

# Supplies
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open} {
  error "$open supply pins are unconnected"
}

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
write_verilog $::env(FLOW_OUTPUT).v
