# Bad floorplan for the portrait top's check: one load input moved to the west edge
set edit_die [[ord::get_db_block] getDieArea]
set edit_units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
place_pin -pin_name ld_valid -layer M6 -pin_size {0.069 0.032} \
  -location [list 0 [expr {[$edit_die yMax] / 4.0 / $edit_units}]]
