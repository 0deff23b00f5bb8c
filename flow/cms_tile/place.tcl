# Tile placement: a first spread, the pins moved to their cells, then timing-driven placement
source flow/cms_tile/setup.tcl

global_placement -skip_io -density $place_density
place_pins -hor_layers $pin_layer -ver_layers M5 \
  -exclude top:* -exclude bottom:* -exclude right:* -corner_avoidance 1
global_placement -timing_driven -density $place_density

source flow/common/supplies.tcl
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
