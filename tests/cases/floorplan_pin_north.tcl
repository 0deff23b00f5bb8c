# Bad floorplan for the check: one tile input moved to the north edge
set edit_die [[ord::get_db_block] getDieArea]
set edit_units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
place_pin -pin_name rp_valid -layer M5 -pin_size {0.048 0.048} \
  -location [list [expr {[$edit_die xMax] / 2.0 / $edit_units}] [expr {[$edit_die yMax] / $edit_units}]]
