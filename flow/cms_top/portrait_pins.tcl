# Pins of the portrait top, by edge
# Load pins lie on the south edge under the SRAM band, result pins on the north edge over the spine
# that holds the select, register pins on the west edge, and the clock, reset and test pins on the
# south edge under the spine. The pin placer orders them along each edge by the cells that they
# reach.
proc place_portrait_pins {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set west_right 0
  set east_left 0
  set east_right 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "cms_tile"} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set west_right [expr {max($west_right, [$box xMax])}]
    } else {
      set east_left [expr {$east_left == 0 ? [$box xMin] : min($east_left, [$box xMin])}]
      set east_right [expr {max($east_right, [$box xMax])}]
    }
  }
  set die [$block getDieArea]
  set spine_from [expr {$west_right / double($dbu) + 2}]
  set spine_to [expr {$east_left / double($dbu) - 2}]
  set band_from [expr {$east_right / double($dbu) + 2}]
  set band_to [expr {[$die xMax] / double($dbu) - 2}]

  set_io_pin_constraint -pin_names [get_ports ld_*] -region bottom:$band_from-$band_to
  set_io_pin_constraint -pin_names [get_ports res_*] -region top:$spine_from-$spine_to
  set_io_pin_constraint -pin_names [get_ports cfg_*] -region left:*
  set_io_pin_constraint -pin_names [get_ports {clk rst_n reg_clk reg_rst_n scan_*}] -region bottom:$spine_from-$spine_to
  place_pins -hor_layers $::horizontal_pin_layer -ver_layers $::vertical_pin_layer -corner_avoidance 2
}
