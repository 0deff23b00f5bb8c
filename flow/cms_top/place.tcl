# Top placement: timing-driven around the fixed tiles and SRAMs, pins as the floorplan left them
source flow/cms_top/setup.tcl

global_placement -timing_driven -density $place_density

# Every switching port drives or is driven by a buffer of its own, so that no outside load
# reaches the register port's decode logic directly
buffer_ports -inputs -outputs

source flow/common/supplies.tcl
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
