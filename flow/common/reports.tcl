# Timing reports of a stage at every corner of the session, in ps
proc stage_reports {stage} {
  set reports $::env(FLOW_REPORTS)
  file mkdir $reports
  set prefix $reports/$stage

  report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded > ${prefix}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded > ${prefix}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_limits.rpt
  report_clock_latency > ${prefix}_clock.rpt
  report_clock_skew >> ${prefix}_clock.rpt
  report_clock_skew -hold >> ${prefix}_clock.rpt

  set out [open ${prefix}_summary.rpt w]
  foreach scene [sta::scenes] {
    puts $out [format "%-3s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %10.1f" [$scene name] \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  set cells 0
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
      continue
    }
    incr cells
    if {[regexp {^(BUF|HB)} $master]} {
      incr buffers
    }
  }
  puts $out "cells $cells, buffers $buffers"
  close $out
  report_design_area >> ${prefix}_summary.rpt
}

# Mean clock arrival (early and late averaged) of the rising edge at a clock pin, in ps
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Arrivals of clk at the registers, the macros and the registers of each interface, by corner.
# The port groups are {name pattern ...} of the level's setup.
proc clock_arrivals {stage port_groups} {
  set out [open $::env(FLOW_REPORTS)/${stage}_arrivals.rpt w]
  set groups {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
      dict lappend groups registers $pin
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set cell [get_cells [$inst getName]]
      dict lappend groups [[$inst getMaster] getName] {*}[get_pins -of_objects $cell -filter "is_clock"]
    }
  }
  foreach {name pattern} $port_groups {
    set registers {}
    set inputs [get_ports $pattern -filter "direction == input"]
    set outputs [get_ports $pattern -filter "direction == output"]
    if {[llength $inputs]} {
      foreach pin [get_fanout -from $inputs -endpoints_only] {
        if {![get_property $pin is_port]} {
          lappend registers [$pin instance]
        }
      }
    }
    if {[llength $outputs]} {
      foreach pin [get_fanin -to $outputs -startpoints_only] {
        if {![get_property $pin is_port]} {
          lappend registers [$pin instance]
        }
      }
    }
    set pins {}
    foreach inst [lsort -unique $registers] {
      lappend pins {*}[get_pins -of_objects $inst -filter "is_register_clock"]
    }
    dict set groups "$name ports" $pins
  }
  dict for {group pins} $groups {
    foreach scene [sta::scenes] {
      set values {}
      foreach pin $pins {
        set time [clock_arrival $pin $scene]
        if {$time ne ""} {
          lappend values $time
        }
      }
      if {![llength $values]} {
        continue
      }
      set values [lsort -real $values]
      puts $out [format "%-22s %-3s %5d pins  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f" $group [$scene name] \
        [llength $values] [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
    }
  }
  close $out
}

# Where a path starts or ends: a port, a pin of a block or SRAM, or the module of a register
proc path_place {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return "port [regsub {\[[0-9]+\]$} $name {}]"
  }
  set inst [$pin instance]
  if {[get_property $inst is_macro]} {
    return "[get_property $inst ref_name]/[regsub {\[[0-9]+\]$} [lindex [split $name /] end] {}]"
  }
  set cell [get_full_name $inst]
  set place top
  if {[string first . $cell] > 0} {
    set place [lindex [split $cell .] 0]
  }
  # A scan input is a step of a chain
  if {[lindex [split $name /] end] eq "SI"} {
    append place " (scan in)"
  }
  return $place
}

# Ends whose slack is under the margin, counted by where their worst path starts and ends, at every
# corner of the session: side is max (setup) or min (hold)
proc timing_ends {stage side margin} {
  set out [open $::env(FLOW_REPORTS)/${stage}_${side}_ends.rpt w]
  foreach scene [sta::scenes] {
    set counts {}
    set paths [find_timing_paths -path_delay $side -scene $scene -slack_max $margin \
      -group_path_count 1000000 -endpoint_path_count 1]
    foreach path $paths {
      dict incr counts "[path_place [get_property $path startpoint]] -> [path_place [get_property $path endpoint]]"
    }
    puts $out "[$scene name] [llength $paths] ends under $margin ps"
    foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
      puts $out [format "  %6d  %s" $count $key]
    }
  }
  close $out
}
