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

