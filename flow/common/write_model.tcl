# Timing model of a placed block at one corner
set corner $::env(FLOW_CORNER)
source flow/common/views.tcl
read_db $::env(FLOW_INPUT)

# The model holds the block's own delays, so the ports get no driver here.
set ::env(TIMING_MODEL) 1
read_sdc constraints/$::env(FLOW_LEVEL).sdc
source $platform/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name $::env(FLOW_LEVEL)_$corner -cell_name $::env(FLOW_LEVEL) $::env(FLOW_OUTPUT)
