# Worst setup and hold paths through the cells that an ECO added, at SS and FF, on its final layout
set corners {SS FF}
set ::clock_tree_built 1
source flow/cms_top/setup.tcl
read_spef -corner SS $::env(FLOW_SPEF)
read_spef -corner FF $::env(FLOW_SPEF)

set added [get_cells eco_cell_*]
if {[llength $added] == 0} {
  error "The layout holds no cell of the ECO"
}
set out [open $::env(FLOW_OUTPUT) w]
foreach corner $corners {
  foreach {side label} {max setup min hold} {
    set path [lindex [find_timing_paths -through $added -path_delay $side -corner $corner] 0]
    if {$path eq ""} {
      error "No $label path through the ECO's cells at $corner"
    }
    puts $out [format "%-2s %-5s %8.1f ps  %s -> %s" $corner $label [expr {1e12 * [$path slack]}] \
      [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  }
}
close $out
