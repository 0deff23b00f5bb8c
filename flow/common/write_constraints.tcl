# Constraints of a routed level in one mode, port budgets against the mean arrival of its tree
set ::env(SIGNOFF_MODE) $::env(FLOW_MODE)
set corners SS
set ::clock_tree_built 1
source flow/$::env(FLOW_LEVEL)/setup.tcl
read_spef $::env(FLOW_SPEF)
write_sdc $::env(FLOW_OUTPUT)
