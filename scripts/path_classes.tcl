# Worst slack by path class of a routed level, setup at SS and hold at FF, in one mode
# The core period comes from CORE_PERIOD, as in the constraints.
set level $::env(FLOW_LEVEL)
set output $::env(FLOW_OUTPUT)
set corners {SS FF}
set ::clock_tree_built 1

# Classes by startpoint and endpoint, first match wins. A pattern is matched against the pin or
# port name; an accumulator loop starts and ends in one register.
if {$level eq "cms_tile"} {
  set classes {
    accumulator_loop {^g_slot\[\d\]\.u_(mrd|md2|m2d2)\.sum\[} {^g_slot\[\d\]\.u_(mrd|md2|m2d2)\.sum\[}
    input_port {^[a-z_]+(\[\d+\])?$} {}
    output_port {} {^[a-z_]+(\[\d+\])?$}
    tile_outputs {} {^acc_}
    accumulator_add {} {^g_slot\[\d\]\.u_(mrd|md2|m2d2)\.sum}
    lane_sums {} {u_mask_sums\.sum_}
    products {} {u_mask_sums\.product_}
    mask_generator {} {u_wedge_mask\.}
    decode_lookup {} {^(decode|lookup|in)_}
    other {} {}
  }
} else {
  set classes {
    accumulator_loop {^u_(slot|unmasked)\.u_acc_[a-z0-9]+\.sum\[} {^u_(slot|unmasked)\.u_acc_[a-z0-9]+\.sum\[}
    crossing {^u_(regs|cfg_core|reg_reset)\.} {^u_(cfg_core|core_reset)\.}
    crossing {^u_(cfg_core|core_reset)\.} {^u_(regs|reg_reset)\.}
    register_port {^cfg_} {}
    register_port {} {^cfg_}
    load_port {^ld_} {}
    result_port {} {^res_}
    result_port {^res_} {}
    test_port {^scan_} {}
    test_port {} {^scan_}
    reset_input {^(rst_n|reg_rst_n)$} {}
    sram_read {^u_(sp|res)_buf\d\.u_ram/} {}
    sram_write {} {^u_(sp|res)_buf\d\.u_ram/}
    tile_output {^u_tile\d/} {}
    tile_input {} {^u_tile\d/}
    replay_spine {^u_(replay|junction\d|stub\d|gather_root)\.} {}
    replay_spine {} {^u_(replay|junction\d|stub\d|gather_root)\.}
    select {} {^u_select\.}
    slot {} {^u_slot\.}
    unmasked {} {^u_unmasked\.}
    load_stage {} {^u_load\.}
    residual_stage {} {^u_resid\.}
    register_domain {} {^u_(regs|cfg_core)\.}
    other {} {}
  }
}

proc pin_name {pin} {
  regsub -all {\\} [get_full_name $pin] {} name
  return $name
}

proc register_of {name} {
  regsub {(\[\d+\])?(\$[^/]*)?/[A-Z]+$} $name {} name
  return $name
}

proc classify {start end} {
  foreach {name from to} $::classes {
    if {$from ne "" && ![regexp $from $start]} continue
    if {$to ne "" && ![regexp $to $end]} continue
    if {$name eq "accumulator_loop" && [register_of $start] ne [register_of $end]} continue
    return $name
  }
}

set mode $::env(SIGNOFF_MODE)
source flow/$level/setup.tcl
foreach corner $corners {
  read_spef -corner $corner $::env(FLOW_SPEF)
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
puts $out [format "# %s, %s mode, core period %s ps: class, worst slack within 200 ps, ends below 0, worst path" \
  $level $mode [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 1000}]]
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
