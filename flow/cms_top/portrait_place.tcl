# Portrait top placement: a first placement without the pins, the pins by the cells that they reach,
# then timing-driven placement
source flow/cms_top/setup.tcl
source flow/cms_top/portrait_pins.tcl

global_placement -skip_io -density $place_density
place_portrait_pins

# Timing weights the nets, but the placer's own buffering and sizing is taken back (as in the
# product's placement)
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

buffer_ports -inputs -outputs

source flow/common/supplies.tcl
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
