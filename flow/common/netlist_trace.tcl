# Netlist tracing for scan and its checks

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# First stages of synchronizers: the D pin is driven by a flop of another clock.
# A chain must not end on one, or the capture into scan_out would cross clocks.
proc first_stage {inst} {
  global root_of
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  while {$driver ne "" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    set driver [driver_of [[$driver findITerm A] getNet]]
  }
  if {$driver eq "" || ![dict exists $root_of [$driver getName]]} {
    return 0
  }
  expr {[dict get $root_of [$driver getName]] ne [dict get $root_of [$inst getName]]}
}
