# Abstract of a placed block for the level above
source flow/common/views.tcl
read_db $::env(FLOW_INPUT)

# Every layer that the block uses is closed over its whole outline, so the level above
# routes only on M6 and up across it and reaches the pins at the edge.
write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUTPUT)
