# Worst slack by path class of a level, setup at SS and hold at FF, in one mode
# The core period comes from CORE_PERIOD, as in the constraints. A routed level is timed on its
# extracted parasitics (FLOW_SPEF); a placed one on the placer's estimate, and one with its clock
# tree on global routes (FLOW_PARASITICS placement or global_routing).
set level $::env(FLOW_LEVEL)
set output $::env(FLOW_OUTPUT)
set corners {SS FF}
set parasitics [expr {[info exists ::env(FLOW_PARASITICS)] ? $::env(FLOW_PARASITICS) : "extracted"}]
if {$parasitics ne "placement"} {
  set ::clock_tree_built 1
}

source [file join [file dirname [info script]] path_class_rules.tcl]

set mode $::env(SIGNOFF_MODE)
source flow/$level/setup.tcl
switch $parasitics {
  extracted {
    foreach corner $corners {
      read_spef -corner $corner $::env(FLOW_SPEF)
    }
  }
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    set_wire_rc -clock -layer M5
    set_routing_layers -signal $routing_layers -clock $clock_layers
    foreach {layers adjustment} $layer_adjustments {
      set_global_routing_layer_adjustment $layers $adjustment
    }
    global_route
    estimate_parasitics -global_routing
  }
  default {
    error "Unknown parasitics $parasitics"
  }
}

set results {}
set counts {}
set cells {}
foreach {check corner} {max SS min FF} {
  set paths [find_timing_paths -path_delay $check -corner $corner -group_path_count 200000 \
    -endpoint_path_count 1 -slack_max 200]
  foreach path $paths {
    set start [pin_name [$path startpoint]]
    set end [pin_name [$path endpoint]]
    set class [classify $start $end]
    set slack [expr {1e12 * [$path slack]}]
    set key [list $mode $check $class]
    if {![dict exists $results $key] || $slack < [lindex [dict get $results $key] 0]} {
      dict set results $key [list $slack $start $end]
    }
    if {![dict exists $counts $key]} {
      dict set counts $key 0
    }
    if {$slack < 0} {
      dict incr counts $key
    }
    # Cells on the data part of setup paths within 100 ps of missing, for the thresholds by class
    if {$check eq "max" && $slack < 100} {
      foreach pin [[$path path] pins] {
        set inst [$pin instance]
        if {$inst ne "NULL"} {
          dict set cells $class [get_full_name $inst] [get_property $inst ref_name]
        }
        if {[pin_name $pin] eq $start} {
          break
        }
      }
    }
  }
}

set out [open $output w]
puts $out [format "# %s, %s mode, core period %s ps, %s parasitics: class, worst slack within 200 ps, ends below 0, worst path" \
  $level $mode [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 1000}] $parasitics]
foreach key [lsort [dict keys $results]] {
  lassign [dict get $results $key] slack start end
  puts $out [format "%-6s %-4s %-17s %8.1f %6d  %s -> %s" {*}$key $slack [dict get $counts $key] $start $end]
}
puts $out "# Thresholds of the cells on setup paths within 100 ps: class, cells, SLVT, LVT, RVT in %, flops and their LVT %"
foreach class [lsort [dict keys $cells]] {
  set shares {SL 0 L 0 R 0}
  set flops 0
  set lvt_flops 0
  dict for {name master} [dict get $cells $class] {
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
      continue
    }
    dict incr shares $vt
    if {[regexp {^(SDF|DFF)} $master]} {
      incr flops
      if {$vt eq "L"} {
        incr lvt_flops
      }
    }
  }
  set total [tcl::mathop::+ {*}[dict values $shares]]
  if {$total == 0} {
    continue
  }
  puts $out [format "vt %-17s %6d %6.1f %6.1f %6.1f %6d %6.1f" $class $total \
    [expr {100.0 * [dict get $shares SL] / $total}] [expr {100.0 * [dict get $shares L] / $total}] \
    [expr {100.0 * [dict get $shares R] / $total}] $flops [expr {$flops ? 100.0 * $lvt_flops / $flops : 0}]]
}
close $out
