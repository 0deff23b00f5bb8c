# Portrait top placement: the pins of the release that it replaces, or else a first placement
# without the pins and the pins by the cells that they reach, then timing-driven placement
source flow/cms_top/setup.tcl
source flow/cms_top/portrait_pins.tcl

# Pins of an earlier release stand in place of the first placement and the pins that follow it
if {[info exists pin_table]} {
  source flow/common/copy_pins.tcl
  place_pin_table [ord::get_db_block] $pin_table
} else {
  global_placement -skip_io -density $place_density
  place_portrait_pins
}

# Timing weights the nets, but the placer's own buffering and sizing is taken back (as in the
# product's placement)
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

buffer_ports -inputs -outputs

source flow/common/supplies.tcl
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
