# Tile placement: a first spread, the pins moved to their cells, then timing-driven placement
source flow/cms_tile/setup.tcl

global_placement -skip_io -density $place_density
place_pins -hor_layers $pin_layer -ver_layers M5 \
  -exclude top:* -exclude bottom:* -exclude right:* -corner_avoidance 1
# Timing weights the nets, but the placer's own buffering and sizing is taken back: kept, it left
# 334 buffers in the tile, and 8,471 in the top (+24% cell area) with the clock met by 61 ps, most
# of them on paths with hundreds of ps to spare. Repair after placement buffers what paths need.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

source flow/common/supplies.tcl
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
