# Slack through each repair cell of a routed level, for the repair-buffer report
# Reads the final database and its extracted parasitics, and writes one line a repair cell: name,
# cell, the worst setup slack at its output at SS and the worst hold slack there at FF (ps).
set corners {SS FF}
set ::clock_tree_built 1
source flow/$::env(FLOW_LEVEL)/setup.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(FLOW_SPEF)
}
set out [open $::env(FLOW_OUTPUT) w]
puts $out "instance\tcell\tsetup_ss_ps\thold_ff_ps"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![regexp {^(rebuffer|hold|split|wire|max_length|load_slew|input|output|remap)[0-9]+$} $name]} {
    continue
  }
  set pins [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  if {[llength $pins] != 1} {
    error "$name has [llength $pins] outputs"
  }
  set pin [lindex $pins 0]
  puts $out [format "%s\t%s\t%.1f\t%.1f" $name [[$inst getMaster] getName] \
    [get_property $pin slack_max] [get_property $pin slack_min]]
  incr count
}
close $out
puts "Slack of $count repair cells"
