# Abstract of a routed level for the level above
source flow/common/views.tcl
read_db $::env(FLOW_INPUT)

# Every layer that the level uses is closed over its whole outline, so the level above
# routes only on the free layers across it and reaches the pins at the edge.
write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUTPUT)
