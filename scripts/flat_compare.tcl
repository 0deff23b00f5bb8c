# Flat timing beside each level's own: the tile alone with its SDC, the top with the tile's Liberty
set tile [load_scope tile]
set top [load_scope top]
set runs {setup func hold func setup shift hold shift}
set headings {"setup SS func" "hold FF func" "setup SS shift" "hold FF shift"}

proc least {values} {
  set values [lsearch -all -inline -not $values {}]
  if {![llength $values]} {
    return ""
  }
  tcl::mathfunc::min {*}$values
}

proc most {values} {
  set values [lsearch -all -inline -not $values {}]
  if {![llength $values]} {
    return ""
  }
  tcl::mathfunc::max {*}$values
}

set report [open $reports/comparison.rpt w]
puts $report "Flat timing beside each level's own timing"
puts $report ""
puts $report "Slack in ps, with the same netlists, parasitics, corners and modes. The tile alone is timed with its"
puts $report "own SDC, and the top with the tile's Liberty in place of its netlist."
puts $report ""

# Whole design
puts $report "Worst slack of each run"
set widths {28 16 16 16 16}
puts $report [row $widths [list "" {*}$headings]]
foreach {label scope} [list flat $flat "tile alone" $tile "top with tile Liberty" $top] {
  set values [list $label]
  foreach {check mode} $runs {
    lappend values [slack [lindex [dict get $scope $check $mode design] 0]]
  }
  puts $report [row $widths $values]
}
puts $report ""

# Tile accumulators
puts $report "Tile accumulators, alone and the least and most over the eight flat instances"
set widths {18 26 10 10 10 10 10 10}
puts $report [row $widths {accumulator "" "setup SS" "" "" "hold FF" "" ""}]
puts $report [row $widths {"" register alone "flat min" "flat max" alone "flat min" "flat max"}]
foreach key [lsort -dictionary [dict keys [dict get $tile setup func accumulator]]] {
  lassign $key - register
  set values [list [term $register] $register]
  foreach check {setup hold} {
    lappend values [slack [lindex [dict get $tile $check func accumulator $key] 1]]
    set flat_values {}
    dict for {flat_key figures} [dict get $flat $check func accumulator] {
      if {[lindex $flat_key 1] eq $register && [lindex $flat_key 0] ne "cms_top"} {
        lappend flat_values [lindex $figures 1]
      }
    }
    lappend values [slack [least $flat_values]] [slack [most $flat_values]]
  }
  puts $report [row $widths $values]
}
puts $report "Both in func mode. In shift mode the setup figures gain the longer period and hold is unchanged."
puts $report ""

# Top accumulators
puts $report "Top accumulators, top with the tile's Liberty and flat"
set widths {18 27 12 12 12 12}
puts $report [row $widths {accumulator register "setup SS" "" "hold FF" ""}]
puts $report [row $widths {"" "" "top" flat top flat}]
foreach key [lsort -dictionary [dict keys [dict get $top setup func accumulator]]] {
  lassign $key - register
  set values [list [term $register] $register]
  foreach check {setup hold} {
    lappend values [slack [lindex [dict get $top $check func accumulator $key] 1]]
    lappend values [slack [lindex [dict get $flat $check func accumulator $key] 1]]
  }
  puts $report [row $widths $values]
}
puts $report ""

# Tile boundary
puts $report "Paths across the tile pins in func mode"
puts $report "Tile alone: from its inputs and to its outputs, against the SDC's 650 ps on each side."
puts $report "Top with the tile's Liberty: to the model's inputs and through its outputs. Flat: through the pins."
set widths {12 12 12 12 12 12 12 12 12 12}
puts $report [row $widths {instance "in setup" "" "in hold" "" "out setup" "" "out hold" ""}]
puts $report [row $widths {"" top flat top flat top flat top flat}]
foreach instance [lsort -dictionary [dict keys [dict get $flat setup func instance]]] {
  set values [list $instance]
  foreach {side check} {in setup in hold out setup out hold} {
    lappend values [slack [lindex [dict get $top $check func instance $instance $side] 0]]
    lappend values [slack [lindex [dict get $flat $check func instance $instance $side] 0]]
  }
  puts $report [row $widths $values]
}
set values {}
foreach {side check} {in setup in hold out setup out hold} {
  lappend values "$side $check [slack [lindex [dict get $tile $check func instance cms_tile $side] 0]]"
}
puts $report "Tile alone: [join $values {, }]"
puts $report ""

# Worst paths
puts $report "Worst path of each run"
foreach {label scope} [list flat $flat "tile alone" $tile "top with tile Liberty" $top] {
  foreach {check mode} $runs {
    lassign [lindex [dict get $scope $check $mode design] 2] value from to
    puts $report "$label, $check $mode: [slack $value] ps from $from to $to"
  }
}
close $report
puts "FLAT REPORT $reports/comparison.rpt"
