# Tile floorplan: portrait outline, whole rows, every pin on the west edge
source flow/cms_tile/setup.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline from the synthesized area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL" && $site ne ""} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site [$site getName]
set core_area [expr {($cell_area * (1 + $growth) + $spare_area) / $utilization}]

# The outline height is whole rows and on the M4 track pitch, so that the top can stack tiles on
# its own rows and tracks.
set pitch [[[[ord::get_db] getTech] findLayer $pin_layer] getPitch]
if {[info exists outline_rows]} {
  # A speed grade keeps the height of the release that it replaces.
  set rows $outline_rows
} else {
  set rows [expr {round(sqrt($core_area * $aspect) / $row_height)}]
  while {(round($rows * $row_height * $dbu) + round(2 * $core_margin * $dbu)) % $pitch} {
    incr rows
  }
}
set die_height [expr {$rows * $row_height + 2 * $core_margin}]
# The height moves in steps of 16 rows (4.32 um) to stay on the pitch, so the width takes the area:
# the core is as wide as the target utilization asks, but the outline stays within 2% of its ratio.
set sites [expr {round($core_area / ($rows * $row_height) / $site_width)}]
set narrowest [expr {int(ceil(($die_height / ($aspect * 1.02) - 2 * $core_margin) / $site_width))}]
set sites [expr {max($sites, $narrowest)}]
if {[info exists outline_sites]} {
  set sites $outline_sites
}
set die_width [expr {$sites * $site_width + 2 * $core_margin}]
puts [format "Tile outline %.3f x %.3f um, %d rows of %d sites, cells %.1f um2" \
  $die_width $die_height $rows $sites $cell_area]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Pins on the west edge
place_pins -hor_layers $pin_layer -ver_layers M5 \
  -exclude top:* -exclude bottom:* -exclude right:* -corner_avoidance 1

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
