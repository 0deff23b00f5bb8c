# Floorplan and scan check of a placed level against the specification's targets
source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/common/netlist_trace.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# A test case edits the design here, to show that the check fails
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}

# Placed levels are checked in full; CHECK_SCOPE floorplan checks a floorplan before placement.
set scope [expr {[info exists ::env(CHECK_SCOPE)] ? $::env(CHECK_SCOPE) : "placed"}]
if {$scope ni {placed floorplan}} {
  error "Unknown check scope $scope"
}

set failures 0
proc verdict {ok text} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
}

proc microns {value} {
  global dbu
  expr {$value / $dbu}
}

proc level_of {name} {
  global tech
  [$tech findLayer $name] getRoutingLevel
}

# Targets
# A derivative's settings give its own plan, and the product's values stand for whatever they leave out.
proc default_target {name value} {
  upvar #0 $name setting
  if {![info exists setting]} {
    set setting $value
  }
}
set level $::env(FLOW_LEVEL)
if {$level eq "cms_tile"} {
  set target_utilization 0.58
  set target_ratio 1.5
  set top_layer M5
  set supply_layers {M5}
  set chain_clocks {clk 2}
} else {
  set target_utilization 0.54
  set target_ratio 1.3
  set top_layer M7
  set supply_layers {M8 M9}
  set chain_clocks {tile 16 clk 6 reg_clk 1}
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set ratio [expr {$level eq "cms_tile" ? $die_height / $die_width : $die_width / $die_height}]
set ratio_name ratio
if {[info exists outline_ratio]} {
  set ratio [expr {$die_height / $die_width}]
  set ratio_name "height over width"
  set target_ratio $outline_ratio
}
verdict [expr {abs($ratio - $target_ratio) <= 0.02 * $target_ratio}] \
  [format "outline %.3f x %.3f um, %s %.3f (target %.2f)" $die_width $die_height $ratio_name $ratio $target_ratio]

set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set core_rows [expr {[microns [$core dy]] / $row_height}]
verdict [expr {abs($core_rows - round($core_rows)) < 1e-6}] [format "core height %.4f rows" $core_rows]
if {$level eq "cms_tile"} {
  set die_rows [expr {$die_height / $row_height}]
  verdict [expr {abs($die_rows - round($die_rows)) < 1e-6}] [format "outline height %.4f rows" $die_rows]
}

# Utilization, macros at their full outline
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {($scope eq "placed" || [$master isBlock]) && [$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
    verdict 0 "[$inst getName] is not placed"
  }
}
# Before placement the cells have not grown by scan, the tree and repair, so the share is only shown.
set utilization [expr {$cell_area / ([microns [$core dx]] * [microns [$core dy]])}]
if {$scope eq "placed"} {
  verdict [expr {abs($utilization - $target_utilization) <= 0.01}] \
    [format "utilization %.1f%% (target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
} else {
  puts [format "  utilization %.1f%% before placement (target %.0f%% once placed)" [expr {100 * $utilization}] \
    [expr {100 * $target_utilization}]]
}

# Pin edges
# Interfaces go by name to their edges, and every other signal pin to the control edge.
if {$level eq "cms_tile"} {
  default_target interface_edges {}
  default_target control_edge left
} else {
  default_target interface_edges {ld_* left res_* right cfg_* top}
  default_target control_edge bottom
}
set compass {left west right east top north bottom south}
proc edge_of {box} {
  global die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}
set misplaced {}
set supply_misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ni $supply_layers} {
          lappend supply_misplaced "$name $layer"
        }
        continue
      }
      set edge [edge_of $box]
      set direction [[$box getTechLayer] getDirection]
      set wanted [dict get $compass $control_edge]
      foreach {pattern side} $interface_edges {
        if {[string match $pattern $name]} {
          set wanted [dict get $compass $side]
          break
        }
      }
      set across [expr {$wanted in {west east} ? "HORIZONTAL" : "VERTICAL"}]
      if {$edge ne $wanted || $direction ne $across || [level_of $layer] > [level_of $top_layer]} {
        lappend misplaced "$name $edge $layer"
      }
    }
  }
}
verdict [expr {![llength $misplaced]}] "signal pins on their edges and layers ([llength $misplaced] off: [lrange $misplaced 0 4])"
verdict [expr {![llength $supply_misplaced]}] "supply pins on $supply_layers ([lrange $supply_misplaced 0 4])"

# Routing layers
verdict [expr {[level_of [lindex [split $routing_layers -] end]] <= [level_of $top_layer]}] \
  "signal routing layers $routing_layers, up to $top_layer"
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {$level eq "cms_tile" && [$layer getRoutingLevel] > [level_of $top_layer]} {
        incr high_wires
      }
    }
  }
}
verdict [expr {$high_wires == 0}] "no supply wires above $top_layer ($high_wires)"

# Scan chains
# At the floorplan stage (CHECK_SCOPE floorplan) no chain is stitched yet, so only a placed level
# has them checked.
if {$scope eq "placed"} {
  # Each chain runs from scan_in[k] through SI and QN pins, buffers, inverters and hard tiles to scan_out[k].
  set root_of {}
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict set root_of [$inst getName] [clock_root [[$inst findITerm CLK] getNet]]
      lappend scan_flops [$inst getName]
    }
  }

  # Scan pins and ports behind a net, through buffers and inverters
  proc scan_sinks {net} {
    set sinks {}
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend sinks "port [$bterm getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend sinks $iterm
      } elseif {$master eq "cms_tile" && [string match scan_in* $pin]} {
        lappend sinks $iterm
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set out [[$iterm getInst] findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend sinks {*}[scan_sinks [$out getNet]]
        }
      }
    }
    return $sinks
  }

  set chained {}
  set found {}
  set broken {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
      continue
    }
    set net [$bterm getNet]
    set clocks {}
    set length 0
    set tiles 0
    set last ""
    set end ""
    while {$net ne "NULL" && $net ne "" && $end eq "" && $length <= [llength $scan_flops]} {
      set next ""
      foreach sink [scan_sinks $net] {
        if {[string match "port *" $sink]} {
          regexp {^port scan_out\[(\d+)\]$} $sink -> end
          continue
        }
        set inst [$sink getInst]
        set pin [[$sink getMTerm] getName]
        if {$pin eq "SI"} {
          dict lappend clocks [dict get $root_of [$inst getName]] 1
          dict incr chained [$inst getName]
          incr length
          set last $inst
          set next [[$inst findITerm QN] getNet]
        } else {
          regexp {\[(\d+)\]} $pin -> k
          incr tiles
          set next [[$inst findITerm "scan_out\[$k\]"] getNet]
        }
      }
      set net $next
    }
    if {$end ne $bit} {
      lappend broken $bit
      continue
    }
    if {$tiles} {
      dict lappend found tile $bit
    } else {
      set clock [dict keys $clocks]
      if {[llength $clock] != 1} {
        lappend broken $bit
        continue
      }
      dict lappend found $clock $bit
      if {[first_stage $last]} {
        lappend broken $bit
      }
      puts "  chain $bit: $length flops on $clock"
    }
  }
  verdict [expr {![llength $broken]}] "every chain runs from its scan_in to its scan_out on one clock, ending on no synchronizer first stage (broken: $broken)"
  dict for {clock count} $chain_clocks {
    set have [expr {[dict exists $found $clock] ? [llength [dict get $found $clock]] : 0}]
    verdict [expr {$have == $count}] "$have chains on $clock (target $count)"
  }
  set twice [llength [lmap {name count} $chained {expr {$count > 1 ? $name : [continue]}}]]
  verdict [expr {[dict size $chained] == [llength $scan_flops] && $twice == 0}] \
    "[dict size $chained] of [llength $scan_flops] scan flops on chains, $twice twice"
  set enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
  verdict [expr {$enable_loads <= 32}] "scan_en drives $enable_loads pins before its buffer tree (at most 32)"
  set unswapped [llength [lmap inst [$block getInsts] {
    expr {[regexp {^DFF[HL]Q} [[$inst getMaster] getName]] ? $inst : [continue]}}]]
  verdict [expr {$unswapped == 0}] "$unswapped plain flops left beside the reset synchronizers"
}

# Macros and keep-out of the top
if {$level eq "cms_top"} {
  proc box_of {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}
  }
  proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
  }
  proc covers {outer inner} {
    lassign $outer ox0 oy0 ox1 oy1
    lassign $inner ix0 iy0 ix1 iy1
    expr {$ox0 <= $ix0 + 1e-3 && $oy0 <= $iy0 + 1e-3 && $ox1 >= $ix1 - 1e-3 && $oy1 >= $iy1 - 1e-3}
  }
  set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {microns $value}]

  set tile_names [lmap inst $macros {expr {[[$inst getMaster] getName] eq "cms_tile" ? [$inst getName] : [continue]}}]
  set tiles [lmap name [lsort -dictionary $tile_names] {$block findInst $name}]
  set tile_width [microns [[[lindex $tiles 0] getMaster] getWidth]]
  set tile_height [microns [[[lindex $tiles 0] getMaster] getHeight]]
  set tiles_west [tcl::mathfunc::min {*}[lmap inst $tiles {lindex [box_of $inst] 0}]]
  set tiles_east [tcl::mathfunc::max {*}[lmap inst $tiles {lindex [box_of $inst] 2}]]

  # SRAMs: two stacks, pins facing the channel between them
  # The stacks stand on one side of the tiles, the outer one on the core edge and the inner one at
  # least the SRAM gap from the tiles. The SRAMs of a stack never abut.
  default_target sram_side west
  set srams [lmap inst $macros {expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? $inst : [continue]}}]
  set source_x {}
  set residual_x {}
  set stack_bottoms {}
  set stack_gaps {}
  set wrong {}
  foreach inst $srams {
    lassign [box_of $inst] x0 y0 x1 y1
    if {[string match *sp_buf* [$inst getName]]} {
      lappend source_x $x1
      set wanted MY
    } else {
      lappend residual_x $x0
      set wanted R0
    }
    if {[$inst getOrient] ne $wanted} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
    if {$sram_side eq "west"} {
      set outer [expr {$wanted eq "MY"}]
      set edge_gap [expr {$x0 - [lindex $core_box 0]}]
      set tile_gap [expr {$tiles_west - $x1}]
    } else {
      set outer [expr {$wanted eq "R0"}]
      set edge_gap [expr {[lindex $core_box 2] - $x1}]
      set tile_gap [expr {$x0 - $tiles_east}]
    }
    if {$outer} {
      dict set stack_gaps core $edge_gap
      if {abs($edge_gap) > 1e-3} {
        lappend wrong [format "%s %.3f um off the %s core edge" [$inst getName] $edge_gap $sram_side]
      }
    } else {
      dict set stack_gaps tiles $tile_gap
      if {$tile_gap < $sram_gap - 1e-3} {
        lappend wrong [format "%s %.3f um from the tiles" [$inst getName] $tile_gap]
      }
    }
    dict lappend stack_bottoms $wanted $y0
  }
  set sram_height [microns [[[lindex $srams 0] getMaster] getHeight]]
  set part [tcl::mathfunc::min {*}[dict values [dict map {orient bottoms} $stack_bottoms {
    expr {abs([lindex $bottoms 1] - [lindex $bottoms 0]) - $sram_height}
  }]]]
  if {$part <= 0} {
    lappend wrong [format "SRAMs of a stack %.3f um apart" $part]
  }
  puts [format "  SRAM stacks %s of the tiles, outer stack %.3f um from the core edge, inner stack %.3f um from the tiles, SRAMs of a stack %.3f um apart" \
    $sram_side [dict get $stack_gaps core] [dict get $stack_gaps tiles] $part]
  set stacks [expr {[llength [lsort -unique $source_x]] == 1 && [llength [lsort -unique $residual_x]] == 1}]
  verdict [expr {[llength $srams] == 4 && [llength $source_x] == 2 && $stacks && ![llength $wrong]}] \
    "SRAMs in two stacks of two, source pair MY and residual pair R0 ($wrong)"
  set channel [expr {[lindex $residual_x 0] - [lindex $source_x 0]}]
  verdict [expr {$channel > 0}] [format "SRAM pin edges face a channel of %.3f um" $channel]

  # Tiles: a grid filled from the south-west corner row by row
  # Tile k stands in row k / columns and column k % columns, both counted from 0, and the
  # orientations repeat across the columns.
  default_target tile_rows 2
  default_target tile_orientations {MY R0}
  set tile_columns [expr {8 / $tile_rows}]
  set columns [lsort -real -unique [lmap inst $tiles {lindex [box_of $inst] 0}]]
  set rows [lsort -real -unique [lmap inst $tiles {lindex [box_of $inst] 1}]]
  set column_gaps [lmap left [lrange $columns 0 end-1] right [lrange $columns 1 end] {expr {$right - $left - $tile_width}}]
  set row_gaps [lmap lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {expr {$upper - $lower - $tile_height}}]
  set apart [expr {[tcl::mathfunc::min 0 {*}$column_gaps {*}$row_gaps] >= 0}]
  verdict [expr {[llength $tiles] == 8 && [llength $columns] == $tile_columns && [llength $rows] == $tile_rows && $apart}] \
    "8 tiles in [llength $rows] rows and [llength $columns] columns"
  set wrong {}
  foreach inst $tiles {
    lassign [box_of $inst] x0 y0 x1 y1
    set column [lsearch -real $columns $x0]
    set row [lsearch -real $rows $y0]
    if {$row * $tile_columns + $column != [lsearch $tiles $inst]} {
      lappend wrong "[$inst getName] in row [expr {$row + 1}] column [expr {$column + 1}]"
    }
    set wanted [lindex $tile_orientations [expr {$column % [llength $tile_orientations]}]]
    if {[$inst getOrient] ne $wanted} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
      lappend wrong "[$inst getName] [$inst getPlacementStatus]"
    }
  }
  set by_orientation {}
  for {set column 0} {$column < $tile_columns} {incr column} {
    dict lappend by_orientation [lindex $tile_orientations [expr {$column % [llength $tile_orientations]}]] [expr {$column + 1}]
  }
  set orientations [join [dict values [dict map {orient numbers} $by_orientation {string cat [join $numbers " and "] " " $orient}]] ", "]
  verdict [expr {![llength $wrong]}] "tile columns $orientations, all fixed ($wrong)"
  set north_gap [expr {[lindex $core_box 3] - [lindex $rows end] - $tile_height}]
  set south_gap [expr {[lindex $rows 0] - [lindex $core_box 1]}]
  verdict [expr {abs($north_gap) < 1e-3 && $south_gap >= -1e-3 && $south_gap < 0.1}] \
    [format "upper row %.3f um from the north core edge, lower row %.3f um from the south" $north_gap $south_gap]

  # Channels between adjacent tiles
  # Spines part the columns listed and bands the rows listed, counted from the west and the south,
  # and every other channel is plain.
  default_target tile_spines {1 3}
  default_target tile_bands {1}
  default_target tile_channel_max 10
  set spine_widths {}
  foreach axis {columns rows} gaps [list $column_gaps $row_gaps] wide [list $tile_spines $tile_bands] {
    set k 0
    foreach width $gaps {
      incr k
      if {$k ni $wide} {
        verdict [expr {$width >= 0 && $width <= $tile_channel_max}] \
          [format "channel between %s %d and %d %.3f um (at most %g)" $axis $k [expr {$k + 1}] $width $tile_channel_max]
      } elseif {$axis eq "columns"} {
        dict set spine_widths $k $width
      } else {
        puts [format "  band between rows %d and %d %.3f um" $k [expr {$k + 1}] $width]
      }
    }
  }
  set spine_names {}
  set spine_text {}
  foreach k $tile_spines {
    dict set spine_names $k S[expr {[dict size $spine_names] + 1}]
    if {[dict exists $spine_widths $k]} {
      lappend spine_text [format "%s %.3f um" [dict get $spine_names $k] [dict get $spine_widths $k]]
    } else {
      lappend spine_text "[dict get $spine_names $k] missing"
    }
  }
  verdict [expr {[dict size $spine_widths] == [llength $tile_spines] && [tcl::mathfunc::min 1 {*}[dict values $spine_widths]] > 0}] \
    "[expr {[llength $tile_spines] > 1 ? "spines" : "spine"}] [join $spine_text " and "]"

  # Keep-out
  set center_x [expr {0.40 * $die_width}]
  set center_y [expr {0.60 * $die_height}]
  set reach [expr {15.0 + 2.0}]
  set halo [list [expr {$center_x - $reach}] [expr {$center_y - $reach}] [expr {$center_x + $reach}] [expr {$center_y + $reach}]]
  set blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[covers [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}] $halo]} {
      set blocked 1
    }
  }
  verdict $blocked [format "placement blockage over the halo outline %.3f %.3f %.3f %.3f" {*}$halo]
  set layers_blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [covers [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}] $halo]} {
      lappend layers_blocked [$layer getName]
    }
  }
  set missing [lmap layer {M1 M2 M3 M4 M5} {expr {$layer in $layers_blocked ? [continue] : $layer}}]
  verdict [expr {![llength $missing]}] "routing blockages on M1 to M5 over the halo outline (missing: $missing)"
  set inside [lmap inst [$block getInsts] {expr {[overlaps [box_of $inst] $halo] ? [$inst getName] : [continue]}}]
  verdict [expr {![llength $inside]}] "[llength $inside] cells inside the halo outline [lrange $inside 0 4]"
  set low_wires 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set level_number [[$via getBottomLayer] getRoutingLevel]
        } else {
          set level_number [[$box getTechLayer] getRoutingLevel]
        }
        set shape [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
        if {$level_number < [level_of M6] && [overlaps $shape $halo]} {
          incr low_wires
        }
      }
    }
  }
  verdict [expr {$low_wires == 0}] "$low_wires supply shapes below M6 inside the halo outline"
  set routed [llength [lmap net [$block getNets] {expr {[$net getWire] ne "NULL" ? $net : [continue]}}]]
  puts "  $routed signal nets routed so far"

  # Clearances
  # Every tile must clear the halo along one axis at least, and the nearest one is named. The halo
  # centre lies in a spine, which keeps a corridor of at least the floorplan's least corridor on each
  # side listed between the halo and the tiles.
  default_target halo_corridors west
  lassign $halo halo_west halo_south halo_east halo_north
  set least ""
  set over {}
  foreach inst $tiles {
    lassign [box_of $inst] x0 y0 x1 y1
    set gaps [list west [expr {$halo_west - $x1}] east [expr {$x0 - $halo_east}] \
      south [expr {$halo_south - $y1}] north [expr {$y0 - $halo_north}]]
    set side [lindex [lsort -real -decreasing -stride 2 -index 1 $gaps] 0]
    set clearance [dict get $gaps $side]
    if {$clearance < 0} {
      lappend over [$inst getName]
    }
    if {$least eq "" || $clearance < $least} {
      set least $clearance
      set nearest $side
    }
  }
  set nearest_name [dict get {north "upper tile row" south "lower tile row" west "west tile column" east "east tile column"} $nearest]
  verdict [expr {$least >= 0}] [format "halo clearance to the %s %.3f um%s" $nearest_name $least \
    [expr {[llength $over] ? " (over $over)" : ""}]]
  set holder ""
  foreach k $tile_spines {
    if {$k >= [llength $columns]} {
      continue
    }
    set spine_west [expr {[lindex $columns $k-1] + $tile_width}]
    set spine_east [lindex $columns $k]
    if {$spine_west <= $center_x && $center_x <= $spine_east} {
      set holder [dict get $spine_names $k]
      set corridors [dict create west [expr {$halo_west - $spine_west}] east [expr {$spine_east - $halo_east}]]
    }
  }
  if {$holder eq ""} {
    verdict 0 [format "halo centre %.3f um from the west edge lies in no spine" $center_x]
  } elseif {[llength $halo_corridors] == 1} {
    set width [dict get $corridors $halo_corridors]
    verdict [expr {$width >= $corridor - 1e-6}] [format "%s corridor beside the halo %.3f um (at least %.1f)" $holder $width $corridor]
  } else {
    set widths [lmap side $halo_corridors {dict get $corridors $side}]
    set text [join [lmap side $halo_corridors width $widths {format "%.3f um %s" $width $side}] " and "]
    verdict [expr {[tcl::mathfunc::min {*}$widths] >= $corridor - 1e-6}] \
      [format "%s corridors beside the halo %s (at least %.1f)" $holder $text $corridor]
  }
}

if {$failures} {
  error "$failures floorplan checks failed"
}
puts "PASS all floorplan checks of $level"
