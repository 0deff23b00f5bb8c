# Portrait top floorplan: two tile columns facing the replay spine, the SRAM stacks east of them
source flow/cms_top/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

# Macros by master
set tile_names [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "cms_tile" ? [$inst getName] : [continue]}}]
set tiles [lmap name [lsort -dictionary $tile_names] {$block findInst $name}]
set srams [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? $inst : [continue]}}]
set source_srams [lsort [lmap inst $srams {expr {[string match *sp_buf* [$inst getName]] ? $inst : [continue]}}]]
set residual_srams [lsort [lmap inst $srams {expr {[string match *res_buf* [$inst getName]] ? $inst : [continue]}}]]
if {[llength $tiles] != 2 * $tile_rows || [llength $source_srams] != 2 || [llength $residual_srams] != 2} {
  error "Expected [expr {2 * $tile_rows}] tiles and 2 + 2 SRAMs"
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# Outline
# Tiles and SRAMs count at their full outline, the top's own cells with their growth, and the spares.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {![$master isBlock]} {
    set area [expr {$area * (1 + $growth)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL" && $site ne ""} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_area [expr {($cell_area + $spare_area) / $utilization}]

# The north core edge lies on the M4 track pitch, so the north tiles sit flush with it.
set pitch [[[$db getTech] findLayer M4] getPitch]
# Of the row counts on the pitch next below and next above the ratio's, the one nearer the ratio stands.
proc on_pitch {rows step} {
  global row_height dbu core_margin pitch
  while {(round($rows * $row_height * $dbu) + round($core_margin * $dbu)) % $pitch} {
    incr rows $step
  }
  return $rows
}
proc height_over_width {rows} {
  global row_height core_area core_margin
  set core_height [expr {$rows * $row_height}]
  expr {($core_height + 2 * $core_margin) / ($core_area / $core_height + 2 * $core_margin)}
}
if {[info exists outline_rows]} {
  set rows $outline_rows
  set sites $outline_sites
} else {
  set rows [expr {round(sqrt($core_area * $outline_ratio) / $row_height)}]
  set below [on_pitch $rows -1]
  set above [on_pitch $rows 1]
  set rows [expr {abs([height_over_width $below] - $outline_ratio) < abs([height_over_width $above] - $outline_ratio) ? $below : $above}]
  set sites [expr {round($core_area / ($rows * $row_height) / $site_width)}]
}
set die_width [expr {$sites * $site_width + 2 * $core_margin}]
set die_height [expr {$rows * $row_height + 2 * $core_margin}]
set core_left $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_bottom $core_margin
set core_top [expr {$die_height - $core_margin}]
puts [format "Top outline %.3f x %.3f um (height over width %.4f), %d rows of %d sites, area counted %.1f um2" \
  $die_width $die_height [expr {$die_height / $die_width}] $rows $sites $cell_area]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers -clock $routing_layers

# Keep-out
set keep_out_center_x [expr {$keep_out_x * $die_width}]
set keep_out_center_y [expr {$keep_out_y * $die_height}]
set reach [expr {$keep_out_size / 2 + $keep_out_halo}]
set halo_box [list [expr {$keep_out_center_x - $reach}] [expr {$keep_out_center_y - $reach}] \
  [expr {$keep_out_center_x + $reach}] [expr {$keep_out_center_y + $reach}]]
lassign $halo_box halo_left halo_bottom halo_right halo_top

# Tile columns
# The west column stands on the west core edge and the east column a corridor east of the halo, so
# the spine between them holds the keep-out.
set west_column $core_left
set east_column [expr {ceil(($halo_right + $corridor) / $site_width) * $site_width}]
set west_corridor [expr {$halo_left - $west_column - $tile_width}]
if {$west_corridor < $corridor} {
  error [format "The corridor west of the halo would be %.2f um" $west_corridor]
}
set spine [expr {$east_column - $west_column - $tile_width}]

# Tile rows, the south row on the south core edge and the north row flush with the north core edge
set row_pitch [expr {floor(($core_top - $core_bottom - $tile_height) / ($tile_rows - 1) / $row_height) * $row_height}]
set tile_channel [expr {$row_pitch - $tile_height}]
if {$tile_channel < $sram_gap || $tile_channel > $tile_channel_max} {
  error [format "The channel between tile rows would be %.3f um" $tile_channel]
}
lassign $tile_orientations west_orientation east_orientation
for {set row 0} {$row < $tile_rows} {incr row} {
  set y [expr {$row == $tile_rows - 1 ? $core_top - $tile_height : $core_bottom + $row * $row_pitch}]
  place_macro -macro_name [[lindex $tiles [expr {2 * $row}]] getName] -location [list $west_column $y] \
    -orientation $west_orientation
  place_macro -macro_name [[lindex $tiles [expr {2 * $row + 1}]] getName] -location [list $east_column $y] \
    -orientation $east_orientation
}

# SRAM stacks
# The source stack stands a gap east of the east column, pins east, and the residual stack on the
# east core edge, pins west, so both pin edges face the channel between them. The stacks are
# centred in height on whole rows.
set source_x [expr {$east_column + $tile_width + $sram_gap}]
set residual_x [expr {$core_right - $sram_width}]
set sram_channel [expr {$residual_x - $source_x - $sram_width}]
if {$sram_channel < 6.0} {
  error [format "The SRAM channel would be %.2f um" $sram_channel]
}
set stack_bottom [expr {$core_bottom + round(($core_top - $core_bottom - 2 * $sram_height - $sram_gap) / 2 / $row_height) * $row_height}]
set stack_upper [expr {$stack_bottom + $sram_height + $sram_gap}]
foreach inst $source_srams y [list $stack_bottom $stack_upper] {
  place_macro -macro_name [$inst getName] -location [list $source_x $y] -orientation MY
}
foreach inst $residual_srams y [list $stack_bottom $stack_upper] {
  place_macro -macro_name [$inst getName] -location [list $residual_x $y] -orientation R0
}
puts [format "Spine %.3f um (west corridor %.3f, halo %.3f, east corridor %.3f), channel between tile rows %.3f um, SRAM channel %.3f um, stacks y %.3f to %.3f" \
  $spine $west_corridor [expr {$halo_right - $halo_left}] [expr {$east_column - $halo_right}] \
  $tile_channel $sram_channel $stack_bottom [expr {$stack_upper + $sram_height}]]
foreach inst [concat $tiles $srams] {
  $inst setPlacementStatus FIRM
}

# Keep-out blockages
# No cells on the halo outline, no routing below M6, and no rows, so no rails cross it.
create_blockage -region $halo_box
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
    {*}[lmap value $halo_box {expr {round($value * $dbu)}}]
}
# Rows are cut where no cell may stand: beside the halo, whose outer rails would run along its
# edge, and in the plain channels between the tiles of a column, which carry wires only. One site
# more on each side keeps the rails' line ends clear of the M2 blockage's end-of-line keep-out.
proc cut_rows {left bottom right top} {
  global block dbu
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= round($bottom * $dbu) || [$box yMin] >= round($top * $dbu)} {
      continue
    }
    if {[$box xMax] <= round($left * $dbu) || [$box xMin] >= round($right * $dbu)} {
      continue
    }
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    set step [$row_site getWidth]
    lassign [$row getOrigin] x y
    set left_sites [expr {(round($left * $dbu) - $x) / $step - 1}]
    set right_x [expr {$x + (int(ceil((round($right * $dbu) - $x) / double($step))) + 1) * $step}]
    set right_sites [expr {([$box xMax] - $right_x) / $step}]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_w $row_site $x $y $orient HORIZONTAL $left_sites $step
    }
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_e $row_site $right_x $y $orient HORIZONTAL $right_sites $step
    }
  }
}
cut_rows $halo_left [expr {$halo_bottom - $row_height}] $halo_right [expr {$halo_top + $row_height}]
foreach orientation $tile_orientations {
  set boxes [lsort -real -index 1 [lmap inst $tiles {
    set box [$inst getBBox]
    expr {[$inst getOrient] eq $orientation ? [lmap edge {xMin yMin xMax yMax} {microns [$box $edge]}] : [continue]}
  }]]
  foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
    cut_rows [lindex $lower 0] [lindex $lower 3] [lindex $lower 2] [lindex $upper 1]
  }
}

# Taps, rows cut around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2 -row_min_width 2

# Pins
source flow/cms_top/portrait_pins.tcl
place_portrait_pins

source flow/common/supplies.tcl
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
