# Flat timing of the macro at one corner and mode, or of one level alone to compare with it
set scope $::env(FLAT_SCOPE)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set output $::env(FLAT_OUTPUT)

# Setup is judged at the slow corner and hold at the fast one
set sides {SS max FF min}
if {![dict exists $sides $corner]} {
  error "FLAT FAIL: corner $corner is neither SS nor FF"
}
set side [dict get $sides $corner]
if {$mode ni {func shift}} {
  error "FLAT FAIL: mode $mode is neither func nor shift"
}
if {$scope ni {flat tile top}} {
  error "FLAT FAIL: scope $scope is none of flat, tile and top"
}

proc input_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "FLAT FAIL: $variable names no file"
  }
  set path $::env($variable)
  if {![file readable $path]} {
    error "FLAT FAIL: $variable: $path is missing"
  }
  return $path
}

proc optional_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    return ""
  }
  return [input_file $variable]
}

# Liberty
set liberty $::env(FLAT_LIBERTY)
foreach vt {LVT RVT SLVT} {
  foreach kind {SEQ INVBUF SIMPLE AO OA} {
    set files [lsort [glob -nocomplain $liberty/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_*.lib*]]
    if {![llength $files]} {
      error "FLAT FAIL: no $kind $vt Liberty at $corner in $liberty"
    }
    # Where the platform holds two releases of a group, the older one is read, as in the flow.
    read_liberty [lindex $files 0]
  }
}
read_liberty [input_file FLAT_SRAM_LIB]
if {$scope eq "top"} {
  read_liberty [input_file FLAT_TILE_LIB]
}

# Netlists
if {$scope ne "tile"} {
  read_verilog [input_file FLAT_TOP_NETLIST]
}
if {$scope ne "top"} {
  read_verilog [input_file FLAT_TILE_NETLIST]
}
set design [expr {$scope eq "tile" ? "cms_tile" : "cms_top"}]
if {![link_design $design]} {
  error "FLAT FAIL: $design does not link"
}

# Only taps, fillers and decaps may lack a timing view
set missing {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  if {[get_property $cell liberty_cell] eq "NULL"} {
    set master [get_property $cell ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      dict lappend missing $master [get_full_name $cell]
    }
  }
}
dict for {master cells} $missing {
  puts "FLAT FAIL: [llength $cells] instances of $master have neither a module nor a Liberty cell, such as [lindex $cells 0]"
}
if {[dict size $missing]} {
  error "FLAT FAIL: $design links with empty boxes"
}

# Tile instances
set tiles {}
if {$scope ne "tile"} {
  set tiles [get_cells -filter "ref_name == cms_tile" *]
  if {[llength $tiles] != 8} {
    error "FLAT FAIL: [llength $tiles] instances of cms_tile in the top, 8 expected"
  }
  foreach tile $tiles {
    set netlist_kind [expr {[get_property $tile is_hierarchical] ? "netlist" : "Liberty"}]
    if {($scope eq "flat") != ($netlist_kind eq "netlist")} {
      error "FLAT FAIL: [get_full_name $tile] is bound to the tile's $netlist_kind"
    }
  }
}

# Parasitics
set top_spef [optional_file FLAT_TOP_SPEF]
set tile_spef [optional_file FLAT_TILE_SPEF]
switch $scope {
  flat {
    if {($top_spef eq "") != ($tile_spef eq "")} {
      error "FLAT FAIL: parasitics given for one level only"
    }
  }
  tile {
    set top_spef ""
  }
  top {
    set tile_spef ""
  }
}
if {$top_spef ne ""} {
  read_spef $top_spef
}
if {$tile_spef ne ""} {
  if {$scope eq "tile"} {
    read_spef $tile_spef
  } else {
    foreach tile $tiles {
      read_spef -path [get_full_name $tile] $tile_spef
    }
  }
}

# Annotation
# Drivers that nothing loads (spare adder outputs, unread SRAM bits) and tie cells have no
# wire worth extracting, so only loaded nets of other drivers count.
set unannotated 0
set partial 0
if {$top_spef ne "" || $tile_spef ne ""} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set section ""
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated} $name -> partly]} {
      set section [expr {$partly eq "" ? "none" : "part"}]
      continue
    }
    if {$name eq "" || $section eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      if {[string match TIE* [get_property [get_property $pin instance] ref_name]]} {
        continue
      }
      set loads [expr {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] - 1}]
    } else {
      set loads [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_ports $name]]]]
    }
    if {$loads <= 0} {
      continue
    }
    if {$section eq "none"} {
      incr unannotated
      if {$unannotated <= 10} {
        puts "No parasitics on the net of $name"
      }
    } else {
      incr partial
    }
  }
  set limit $::env(FLAT_UNANNOTATED_LIMIT)
  if {$unannotated > $limit} {
    error "FLAT FAIL: $unannotated loaded nets have no parasitics, $limit allowed"
  }
}

# Clocks
# A built tree leaves each level's clock port driving a few buffers, and without one the port
# drives the registers and clock gates directly.
set sinks {}
if {$scope ne "tile"} {
  dict set sinks top [llength [get_pins -of_objects [get_nets -of_objects [get_ports clk]]]]
}
if {$scope eq "flat"} {
  dict set sinks tile [llength [get_pins -of_objects [get_nets [get_full_name [lindex $tiles 0]]/clk]]]
} elseif {$scope eq "tile"} {
  dict set sinks tile [llength [get_pins -of_objects [get_nets -of_objects [get_ports clk]]]]
}
set trees [lsort -unique [lmap count [dict values $sinks] { expr {$count <= 16 ? "propagated" : "ideal"} }]]
set clocks $::env(FLAT_CLOCKS)
if {$clocks eq "auto"} {
  if {[llength $trees] > 1} {
    error "FLAT FAIL: one level has a clock tree and the other has none (clock port loads $sinks)"
  }
  set clocks [lindex $trees 0]
}
if {$clocks ni {ideal propagated}} {
  error "FLAT FAIL: clocks $clocks are neither ideal nor propagated"
}

# Timer settings of the tool that runs the session, as tools/flat.mk gives them
if {[info exists ::env(FLAT_TIMER_SETUP)] && $::env(FLAT_TIMER_SETUP) ne ""} {
  eval $::env(FLAT_TIMER_SETUP)
}

# Constraints
# The SDC measures port budgets from the mean clock arrival, so with trees it is read after the
# parasitics and told that the trees are built.
set ::env(SIGNOFF_MODE) $mode
unset -nocomplain ::env(TIMING_MODEL)
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
if {$scope eq "tile"} {
  read_sdc [input_file FLAT_TILE_SDC]
} else {
  read_sdc [input_file FLAT_TOP_SDC]
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Results, one Tcl list a line
# They are written under a temporary name and take their own only once the session has passed.
set results [open $output.txt.new w]
puts $results [list session $scope $corner $mode $side]
puts $results [list inputs top_netlist [expr {$scope eq "tile" ? "" : $::env(FLAT_TOP_NETLIST)}] \
  tile_netlist [expr {$scope eq "top" ? "" : $::env(FLAT_TILE_NETLIST)}] \
  tile_lib [expr {$scope eq "top" ? $::env(FLAT_TILE_LIB) : ""}] top_spef $top_spef tile_spef $tile_spef]
puts $results [list clocks $clocks $sinks]
puts $results [list annotation $unannotated $partial]

# Worst path of a query: slack, startpoint, endpoint
proc worst {args} {
  set ends [find_timing_paths {*}$args -path_delay $::side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return {}
  }
  set slack ""
  foreach end $ends {
    if {$slack eq "" || [get_property $end slack] < $slack} {
      set slack [get_property $end slack]
      set from [get_full_name [get_property $end startpoint]]
      set to [get_full_name [get_property $end endpoint]]
    }
  }
  return [list $slack $from $to]
}

# Whole design
set failing [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
puts $results [list design [worst_slack -$side] [total_negative_slack -$side] [worst] $failing]

# Tile instances, inside and across their pins
set inside_worst {}
foreach tile $tiles {
  set name [get_full_name $tile]
  set inputs {}
  foreach pin [get_pins $name/* -filter "direction == input"] {
    if {[get_name $pin] ne "clk"} {
      lappend inputs $pin
    }
  }
  set outputs [get_pins $name/* -filter "direction == output"]
  if {$scope eq "flat"} {
    set inside [worst -to [get_cells $name/*]]
  } else {
    set inside [worst -to $inputs]
  }
  puts $results [list instance $name inside $inside in [worst -through $inputs] out [worst -through $outputs]]
  if {$scope eq "flat"} {
    set inner [worst -from [get_cells $name/*] -to [get_cells $name/*]]
    if {[llength $inner] && ($inside_worst eq "" || [lindex $inner 0] < [lindex $inside_worst 0])} {
      set inside_worst $inner
    }
  }
}
if {$scope eq "tile"} {
  puts $results [list instance cms_tile inside [worst] in [worst -from [all_inputs -no_clocks]] out [worst -to [all_outputs]]]
}

# Accumulators
# Each is found by its register's name, and its feedback path runs from any bit of that register
# to the data input of any bit.
set accumulators {}
foreach cell [get_cells -hierarchical -filter "is_sequential == 1" *] {
  if {[regexp {^(?:([^/]+)/)?([^/]*u_(?:acc_)?[a-z0-9]+\.sum)\[([0-9]+)\]} [get_full_name $cell] -> instance register bit]} {
    if {$instance eq ""} {
      set instance $design
    }
    dict lappend accumulators [list $instance $register] $cell
  }
}
set expected [dict get {flat 54 tile 6 top 6} $scope]
if {[dict size $accumulators] != $expected} {
  set found {}
  foreach key [dict keys $accumulators] {
    dict incr found [lindex $key 0]
  }
  error "FLAT FAIL: [dict size $accumulators] accumulators found, $expected expected (by instance: $found)"
}

set paths $output.paths
file delete $paths
set untimed {}
set tile_worst {}
foreach key [lsort -dictionary [dict keys $accumulators]] {
  lassign $key instance register
  set cells [dict get $accumulators $key]
  set data {}
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {[get_name [get_property $pin liberty_port]] eq "D"} {
      lappend data $pin
    }
  }
  set found [worst -from $cells -to $data]
  if {![llength $found]} {
    lappend untimed "$instance $register"
    continue
  }
  lassign $found slack from to
  if {$instance ne $design && (![dict exists $tile_worst $register] || $slack < [lindex [dict get $tile_worst $register] 0])} {
    dict set tile_worst $register $found
  }
  regexp {\[([0-9]+)\][^\[/]*/[^/]+$} $from -> from_bit
  regexp {\[([0-9]+)\][^\[/]*/[^/]+$} $to -> to_bit
  puts $results [list accumulator $instance $register [llength $cells] $slack $from_bit $to_bit]
  report_checks -from $cells -to $data -path_delay $side -format full_clock -fields {capacitance slew} >> $paths
}

# Alike instances
# The eight tiles share one netlist and one SPEF, and register their inputs at the pins, so a
# path inside a tile takes the same time in each of them. Only the clock arrival may differ.
# The worst inside path and each accumulator's worst path are timed again in every instance, from
# the launching register's output to the data pin, and a spread over 1 ps fails the session.
proc instance_object {kind tile name} {
  set found [get_$kind -quiet [string map {[ \\[ ] \\]} $tile/$name]]
  if {[llength $found] != 1} {
    error "FLAT FAIL: $tile/$name is not one of the $kind"
  }
  return $found
}

proc data_delay {tile from to} {
  set path [lindex [find_timing_paths -from [instance_object cells $tile $from] \
    -to [instance_object pins $tile $to] -path_delay $::side] 0]
  if {$path eq ""} {
    error "FLAT FAIL: no path from $tile/$from to $tile/$to"
  }
  set points [get_property $path points]
  expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}
}

set unlike {}
if {$scope eq "flat"} {
  if {$inside_worst eq ""} {
    error "FLAT FAIL: no timed path inside the tile instances"
  }
  set compared [dict create inside [lrange $inside_worst 1 2]]
  dict for {register found} $tile_worst {
    dict set compared $register [lrange $found 1 2]
  }
  dict for {label ends} $compared {
    lassign $ends from to
    set from [file dirname [join [lrange [split $from /] 1 end] /]]
    set to [join [lrange [split $to /] 1 end] /]
    set delays {}
    foreach tile $tiles {
      dict set delays [get_full_name $tile] [data_delay [get_full_name $tile] $from $to]
    }
    set ranked [lsort -real -stride 2 -index 1 $delays]
    lassign [lrange $ranked 0 1] short_tile short
    lassign [lrange $ranked end-1 end] long_tile long
    puts $results [list alike $label $from $to $short $long]
    if {$long - $short > 1.0} {
      lappend unlike [format "%s (%s to %s) takes %.1f ps in %s and %.1f ps in %s" \
        $label $from $to $short $short_tile $long $long_tile]
    }
  }
}
close $results
if {[llength $untimed]} {
  error "FLAT FAIL: no timed feedback path in [llength $untimed] accumulators: [join $untimed {, }]"
}
foreach line $unlike {
  puts "FLAT FAIL: tile instances differ inside: $line"
}
if {[llength $unlike]} {
  error "FLAT FAIL: [llength $unlike] paths inside the tiles take different times in alike instances"
}
file rename -force $output.txt.new $output.txt
puts "FLAT DONE $scope $corner $mode: [dict size $accumulators] accumulators, clocks $clocks"
