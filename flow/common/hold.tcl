# Hold repair with the kit's delay cells
# Each level's set_dont_use bars every *xp* cell, and with them the hold buffers HB1xp67 to HB4xp67,
# so hold repair built its delay from chains of BUFx2. They are allowed for hold repair alone; all
# other steps keep the bar, so no setup repair picks a weak cell.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

proc repair_hold {margin} {
  set hold_repair_options {}
  if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)/hold_repair.tcl
  }
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $margin {*}$hold_repair_options
  set_dont_use $::hold_cells
}
