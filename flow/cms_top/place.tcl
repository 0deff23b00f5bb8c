# Top placement: timing-driven around the fixed tiles and SRAMs, pins as the floorplan left them
source flow/cms_top/setup.tcl

# Timing weights the nets, but the placer's own buffering and sizing is taken back: kept, it
# left 8,471 buffers in the top (+24% cell area) with the clock met by 61 ps, most of them on paths
# with hundreds of ps to spare. Repair after placement buffers only what the paths need.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

# Every switching port drives or is driven by a buffer of its own, so that no outside load
# reaches the register port's decode logic directly
buffer_ports -inputs -outputs

source flow/common/supplies.tcl
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
