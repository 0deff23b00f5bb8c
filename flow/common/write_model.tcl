# Timing model of a routed level at one corner, with its clock tree and extracted wires
set corners [list $::env(FLOW_CORNER)]
set ::clock_tree_built 1

# The model holds the level's own delays, so the ports get no driver here.
set ::env(TIMING_MODEL) 1
source flow/$::env(FLOW_LEVEL)/setup.tcl
read_spef $::env(FLOW_SPEF)

set level $::env(FLOW_LEVEL)
write_timing_model -library_name ${level}_$::env(FLOW_CORNER) -cell_name $level $::env(FLOW_OUTPUT)
