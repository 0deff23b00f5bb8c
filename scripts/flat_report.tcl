# Accumulator report and level comparison from the flat timing sessions
lassign $argv sessions reports what
file mkdir $reports

set modes {func shift}
set checks {setup SS max hold FF min}

proc load_session {path} {
  if {![file readable $path]} {
    error "FLAT FAIL: session results $path are missing"
  }
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set session {}
  foreach line $lines {
    set key [lindex $line 0]
    switch $key {
      instance {
        dict set session instance [lindex $line 1] [lrange $line 2 end]
      }
      accumulator {
        lassign $line - instance register bits slack from to
        dict set session accumulator [list $instance $register] [list $bits $slack $from $to]
      }
      default {
        dict set session $key [lrange $line 1 end]
      }
    }
  }
  if {![dict exists $session design]} {
    error "FLAT FAIL: session results $path are incomplete"
  }
  return $session
}

# Sessions of one scope, keyed by check and mode
proc load_scope {scope} {
  set found {}
  foreach {check corner side} $::checks {
    foreach mode $::modes {
      dict set found $check $mode [load_session $::sessions/${scope}_${corner}_${mode}.txt]
    }
  }
  return $found
}

proc slack {value} {
  if {$value eq ""} {
    return "-"
  }
  format %.1f $value
}

proc term {register} {
  set terms {mrd m*r1*d md2 m*d^2 m2d2 m*m*d^2 r1sq r1^2 r1d r1*d d2 d^2}
  if {[regexp {^g_slot\[([0-9]+)\]\.u_([a-z0-9]+)\.sum$} $register -> slot name]} {
    return "mask $slot [dict get $terms $name]"
  }
  if {[regexp {^u_([a-z]+)\.u_acc_([a-z0-9]+)\.sum$} $register -> unit name]} {
    return "$unit [dict get $terms $name]"
  }
  return $register
}

proc row {widths values} {
  set text ""
  foreach width $widths value $values {
    append text [format "%-${width}s" $value]
  }
  string trimright $text
}

set flat [load_scope flat]
set first [dict get $flat setup func]

if {$what eq "compare"} {
  source [file join [file dirname [info script]] flat_compare.tcl]
  return
}

# Inputs and settings
set inputs [dict get $first inputs]
set clock_lines {}
foreach {check mode} {setup func setup shift hold func hold shift} {
  set session [dict get $flat $check $mode]
  lappend clock_lines [lindex [dict get $session clocks] 0]
}
set clocks [lsort -unique $clock_lines]
if {[llength $clocks] > 1} {
  error "FLAT FAIL: the sessions disagree on clocks ($clocks)"
}
set loads [lindex [dict get $first clocks] 1]

set report [open $reports/flat_timing.rpt w]
puts $report "Flat timing of cms_top with its eight cms_tile instances"
puts $report ""
puts $report "Top netlist     [dict get $inputs top_netlist]"
puts $report "Tile netlist    [dict get $inputs tile_netlist]"
foreach {check mode} {setup func hold func} {
  set session_inputs [dict get $flat $check $mode inputs]
  set corner [lindex [dict get $flat $check $mode session] 1]
  foreach level {top tile} {
    set spef [dict get $session_inputs ${level}_spef]
    puts $report [format "%-16s%s" "[string totitle $level] SPEF $corner" [expr {$spef eq "" ? "none, wires have no load" : $spef}]]
  }
}
if {$clocks eq "ideal"} {
  puts $report "Clocks          ideal: no clock tree in the netlists (the clock port nets load [dict get $loads top] pins in the macro and [dict get $loads tile] in a tile)"
} else {
  puts $report "Clocks          propagated through the clock trees"
}
set annotation {}
foreach {check mode} {setup func setup shift hold func hold shift} {
  lassign [dict get $flat $check $mode annotation] none part
  lappend annotation "$none/$part"
}
puts $report "Unannotated     loaded nets without/with partial parasitics by session (SS func, SS shift, FF func, FF shift): [join $annotation {, }]"
puts $report ""
puts $report "Slack in ps. Setup is timed at SS and hold at FF, with each corner and mode in a session of its own."
puts $report ""

# Whole macro
puts $report "Whole macro"
set widths {24 14 14}
puts $report [row $widths {"" func shift}]
foreach {check corner side} $checks {
  set worst {}
  set total {}
  set count {}
  foreach mode $modes {
    lassign [dict get $flat $check $mode design] value sum path failing
    lappend worst [slack $value]
    lappend total [slack $sum]
    lappend count $failing
  }
  puts $report [row $widths [list "$check WNS ($corner)" {*}$worst]]
  puts $report [row $widths [list "$check TNS ($corner)" {*}$total]]
  puts $report [row $widths [list "$check failing endpoints" {*}$count]]
}
foreach {check corner side} $checks {
  foreach mode $modes {
    lassign [lindex [dict get $flat $check $mode design] 2] value from to
    puts $report "Worst $check path in $mode: $from to $to"
  }
}
puts $report ""

# Tile instances
puts $report "Tile instances, worst endpoint inside each"
set widths {12 16 16 16 16}
puts $report [row $widths {instance "setup SS func" "hold FF func" "setup SS shift" "hold FF shift"}]
set instances [lsort -dictionary [dict keys [dict get $first instance]]]
foreach instance $instances {
  set values [list $instance]
  foreach {check mode} {setup func hold func setup shift hold shift} {
    set figures [dict get $flat $check $mode instance $instance]
    lappend values [slack [lindex [dict get $figures inside] 0]]
  }
  puts $report [row $widths $values]
}
puts $report ""

puts $report "Tile pins, worst path through the inputs (in) and the outputs (out)"
set widths {12 14 14 14 14 14 14}
puts $report [row $widths {instance "in setup" "in hold" "out setup" "out hold" "in hold" "out hold"}]
puts $report [row $widths {"" "SS func" "FF func" "SS func" "FF func" "FF shift" "FF shift"}]
foreach instance $instances {
  set values [list $instance]
  foreach {check mode side} {setup func in hold func in setup func out hold func out hold shift in hold shift out} {
    set figures [dict get $flat $check $mode instance $instance]
    lappend values [slack [lindex [dict get $figures $side] 0]]
  }
  puts $report [row $widths $values]
}
puts $report ""

# Accumulators
set keys [lsort -dictionary [dict keys [dict get $first accumulator]]]
foreach {check mode} {setup func hold func setup shift hold shift} {
  set other [lsort -dictionary [dict keys [dict get $flat $check $mode accumulator]]]
  if {$other ne $keys} {
    error "FLAT FAIL: the sessions found different accumulators"
  }
}
if {[llength $keys] != 54} {
  error "FLAT FAIL: [llength $keys] accumulators in the sessions, 54 expected"
}
# Top accumulators follow the tile instances
set keys [concat [lsearch -all -inline -not $keys {cms_top *}] [lsearch -all -inline $keys {cms_top *}]]

puts $report "Accumulator feedback paths, from a bit of the sum register to a bit of the same register"
set widths {10 18 27 6 10 10 10 10 10}
puts $report [row $widths {instance accumulator register bits "setup SS" "hold FF" "setup SS" "hold FF" "worst"}]
puts $report [row $widths {"" "" "" "" func func shift shift "setup bits"}]
set csv [open $reports/accumulators.csv w]
puts $csv "instance,accumulator,register,bits,setup_ss_func_ps,hold_ff_func_ps,setup_ss_shift_ps,hold_ff_shift_ps,setup_ss_func_from_bit,setup_ss_func_to_bit"
set failing 0
set least {}
foreach key $keys {
  lassign $key instance register
  set values {}
  foreach {check mode} {setup func hold func setup shift hold shift} {
    lassign [dict get $flat $check $mode accumulator $key] bits value from to
    lappend values $value
    if {$value < 0} {
      incr failing
    }
    if {![dict exists $least $check $mode] || $value < [lindex [dict get $least $check $mode] 0]} {
      dict set least $check $mode [list $value $instance $register]
    }
  }
  lassign [dict get $flat setup func accumulator $key] bits - from to
  puts $report [row $widths [list $instance [term $register] $register $bits {*}[lmap value $values { slack $value }] "$from -> $to"]]
  puts $csv [join [list $instance [term $register] $register $bits {*}[lmap value $values { format %.2f $value }] $from $to] ,]
}
close $csv
puts $report ""
puts $report "[llength $keys] accumulators, $failing slack figures below zero."
foreach {check mode} {setup func hold func setup shift hold shift} {
  lassign [dict get $least $check $mode] value instance register
  puts $report "Least $check slack in $mode: [slack $value] ps, $instance [term $register]"
}
puts $report ""
puts $report "Full paths of every accumulator: $sessions/flat_CORNER_MODE.paths"
close $report
puts "FLAT REPORT $reports/flat_timing.rpt and $reports/accumulators.csv: [llength $keys] accumulators, $failing below zero"

# Verdict
set faults 0
foreach {check corner side} $checks {
  foreach mode $modes {
    lassign [dict get $flat $check $mode design] value - - endpoints
    if {![string is double -strict $value] || ![string is integer -strict $endpoints]} {
      puts "FLAT FAIL: $check $corner $mode has no slack figure ($value, $endpoints endpoints)"
      incr faults
    } elseif {$value < 0 || $endpoints > 0} {
      puts "FLAT FAIL: $check WNS $corner $mode [slack $value] ps, $endpoints failing endpoints"
      incr faults
    }
  }
}
if {$failing > 0} {
  puts "FLAT FAIL: $failing accumulator slack figures below zero"
  incr faults
}
if {$faults} {
  exit 1
}
