# Endpoint class of the worst setup path through each repair cell of a kind (make repair-paths)
# FLOW_LEVEL, FLOW_BUILD, FLOW_INPUT (routed database), FLOW_SPEF, FLOW_OUTPUT; REPAIR_PREFIX names
# the cells (rebuffer or hold); the classes are those of scripts/path_classes.tcl.
set level $::env(FLOW_LEVEL)
set corners {SS}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source flow/$level/setup.tcl
read_spef -corner SS $::env(FLOW_SPEF)

# The class rules of the path report
source [file join [file dirname [info script]] path_class_rules.tcl]

set counts {}
foreach inst [get_cells "$::env(REPAIR_PREFIX)*"] {
  set output [get_pins -of_objects $inst -filter "direction == output"]
  set path [lindex [find_timing_paths -through $output -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    dict incr counts "untimed"
    continue
  }
  dict incr counts [classify [pin_name [$path startpoint]] [pin_name [$path endpoint]]]
}
set out [open $::env(FLOW_OUTPUT) w]
puts $out "# $level: $::env(REPAIR_PREFIX) cells by the class of the worst setup path through them"
dict for {class count} $counts {
  puts $out [format "%-18s %6d" $class $count]
}
close $out
