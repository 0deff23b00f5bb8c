# Top floorplan: SRAM column in the west, two rows of four tiles, the keep-out in the band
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
if {[llength $tiles] != 8 || [llength $source_srams] != 2 || [llength $residual_srams] != 2} {
  error "Expected 8 tiles and 2 + 2 SRAMs"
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

# The north core edge lies on the M4 track pitch, so the upper tiles sit flush with it.
set pitch [[[$db getTech] findLayer M4] getPitch]
if {[info exists outline_rows]} {
  # A release or speed grade keeps the outline of the release that it replaces.
  set rows $outline_rows
  set sites $outline_sites
} else {
  set rows [expr {round(sqrt($core_area / $aspect) / $row_height)}]
  while {(round($rows * $row_height * $dbu) + round($core_margin * $dbu)) % $pitch} {
    incr rows
  }
  set sites [expr {round($core_area / ($rows * $row_height) / $site_width)}]
}
set die_width [expr {$sites * $site_width + 2 * $core_margin}]
set die_height [expr {$rows * $row_height + 2 * $core_margin}]
set core_left $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_bottom $core_margin
set core_top [expr {$die_height - $core_margin}]
puts [format "Top outline %.3f x %.3f um, %d rows of %d sites, area counted %.1f um2" \
  $die_width $die_height $rows $sites $cell_area]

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

# SRAM column
# Column 1 must end a corridor short of the halo, and that sets the channel between the stacks.
set sram_channel [expr {$halo_left - $corridor - $tile_width - $core_left - 2 * $sram_width - $sram_gap}]
if {$sram_channel < 6.0} {
  error [format "The SRAM channel would be %.2f um" $sram_channel]
}
set sram_channel [expr {floor($sram_channel / $site_width) * $site_width}]
set stack_bottom [expr {$core_bottom + round(($core_top - $core_bottom - 2 * $sram_height - $sram_gap) / 2 / $row_height) * $row_height}]
set stack_upper [expr {$stack_bottom + $sram_height + $sram_gap}]
set residual_x [expr {$core_left + $sram_width + $sram_channel}]
foreach inst $source_srams y [list $stack_bottom $stack_upper] {
  # Source and prediction banks face east, into the channel
  place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY
}
foreach inst $residual_srams y [list $stack_bottom $stack_upper] {
  # Residual banks face west, into the channel
  place_macro -macro_name [$inst getName] -location [list $residual_x $y] -orientation R0
}
set column_right [expr {$residual_x + $sram_width}]

# Tile rows
# Columns 1 and 2 face spine S1, columns 3 and 4 face S2, and column 4 ends at the east core edge.
set column1 [expr {$core_left + 2 * $sram_width + $sram_channel + $sram_gap}]
set column4 [expr {$core_right - $tile_width}]
set spine [expr {($column4 - $column1 - 3 * $tile_width - $tile_channel) / 2}]
set spine [expr {floor($spine / $site_width) * $site_width}]
set column2 [expr {$column1 + $tile_width + $spine}]
set column3 [expr {$column2 + $tile_width + $tile_channel}]
set column4 [expr {$column3 + $tile_width + $spine}]
set lower $core_bottom
set upper [expr {$core_top - $tile_height}]
set places [list \
  $column1 $lower MY $column2 $lower R0 $column3 $lower MY $column4 $lower R0 \
  $column1 $upper MY $column2 $upper R0 $column3 $upper MY $column4 $upper R0]
foreach inst $tiles {x y orientation} $places {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}
puts [format "Spines %.3f um, halo clearance to the upper row %.3f um, S1 corridor %.3f um, SRAM channel %.3f um" \
  $spine [expr {$upper - $halo_top}] [expr {$halo_left - $column1 - $tile_width}] $sram_channel]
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
# The rows next to the halo go too, since their outer rail would run along its edge.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < round(($halo_bottom - $row_height) * $dbu) || [$box yMin] > round(($halo_top + $row_height) * $dbu)} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set step [$site getWidth]
  lassign [$row getOrigin] x y
  # One site more on each side keeps the rails' line ends clear of the M2 blockage's end-of-line
  # keep-out.
  set left_sites [expr {(round($halo_left * $dbu) - $x) / $step - 1}]
  set right_x [expr {$x + (int(ceil((round($halo_right * $dbu) - $x) / double($step))) + 1) * $step}]
  set right_sites [expr {([$box xMax] - $right_x) / $step}]
  odb::dbRow_destroy $row
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $left_sites $step
  }
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $right_x $y $orient HORIZONTAL $right_sites $step
  }
}

# Taps, rows cut around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2 -row_min_width 2

# Pins
# Load west, results east, registers north, clocks, resets and test south. Load and result
# pins stay within the band's height, next to the logic that takes them.
set band_bottom [expr {$lower + $tile_height + 2}]
set band_top [expr {$upper - 2}]
set_io_pin_constraint -pin_names [get_ports ld_*] -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names [get_ports res_*] -region right:$band_bottom-$band_top
set_io_pin_constraint -pin_names [get_ports cfg_*] -region top:*
set_io_pin_constraint -pin_names [get_ports {clk rst_n reg_clk reg_rst_n scan_*}] -region bottom:*
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer -corner_avoidance 2

# The top keeps every signal pin's shape and place from the release that it replaces, and a
# speed grade takes them from the product's top.
source flow/common/copy_pins.tcl
if {[info exists pin_table]} {
  place_pin_table $block $pin_table
}
if {[info exists reference_pins]} {
  copy_pins $block $reference_pins
}

source flow/common/supplies.tcl
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
