# Function-mode constraints of a routed level, port budgets against the mean arrival of its tree
set ::env(SIGNOFF_MODE) func
set corners SS
set ::clock_tree_built 1
source flow/$::env(FLOW_LEVEL)/setup.tcl
read_spef $::env(FLOW_SPEF)
write_sdc $::env(FLOW_OUTPUT)
