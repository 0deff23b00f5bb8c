# Scan stitch by location: chains of one clock each, in a serpentine over bands of rows
source flow/$::env(FLOW_LEVEL)/setup.tcl
set block [ord::get_db_block]
source flow/common/netlist_trace.tcl

# Scan flops by clock
set flops {}
set root_of {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    dict lappend flops $root $inst
    dict set root_of [$inst getName] $root
  }
}
foreach root [dict keys $flops] {
  if {![dict exists $scan_chains $root]} {
    error "Scan flops on clock '$root' have no chain"
  }
}

proc avoided_end {name} {
  set name [string map {\\ {}} $name]
  foreach pattern $::scan_end_avoid {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

dict for {clock bits} $scan_chains {
  if {![dict exists $flops $clock]} {
    error "No scan flops on clock $clock"
  }

  # Serpentine order over bands about one flop spacing high
  set core [$block getCoreArea]
  set band [expr {max(1, round(sqrt(double([$core dx]) * [$core dy] / [llength [dict get $flops $clock]])))}]

  # The flops behind one clock gate share a branch of the tree, and a step of the chain between
  # branches meets their skew, which hold repair pays for in buffers. The chain therefore takes the
  # flops of each gate (the net at their clock pins) together, the gates in serpentine order of
  # their centres, and each gate's flops in serpentine order.
  set groups {}
  foreach inst [dict get $flops $clock] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {group insts} $groups {
    set sx 0
    set sy 0
    foreach inst $insts {
      lassign [$inst getLocation] x y
      incr sx $x
      incr sy $y
    }
    set x [expr {$sx / [llength $insts]}]
    set row [expr {$sy / [llength $insts] / $band}]
    lappend centres [list $row [expr {$row % 2 ? -$x : $x}] $group]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $centres]]] {
    set placed {}
    foreach inst [dict get $groups [lindex $item 2]] {
      lassign [$inst getLocation] x y
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend placed [list $row $key [$inst getName] $inst]
    }
    lappend order {*}[lmap p [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $placed]]] {lindex $p 3}]
  }

  set count [llength $bits]
  set total [llength $order]
  for {set k 0} {$k < $count} {incr k} {
    set chain [lrange $order [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]

    # Move a first stage off the chain's end, and a register of scan_end_avoid, whose value stays
    # unknown after reset until traffic arrives
    set last [expr {[llength $chain] - 1}]
    for {set i $last} {$i >= 0} {incr i -1} {
      set candidate [lindex $chain $i]
      if {![first_stage $candidate] && ![avoided_end [$candidate getName]]} break
    }
    if {$i < 0} {
      error "Chain $k of $clock has no flop that may end it"
    }
    if {$i != $last} {
      set tail [lindex $chain $i]
      set chain [concat [lreplace $chain $i $i] [list $tail]]
    }

    # Stitch
    set bit [lindex $bits $k]
    set in [$block findBTerm "scan_in\[$bit\]"]
    set net [$in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$bit\]"]
      $in connect $net
    }
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
    }

    # The RTL ties scan_out low. Its tie cell goes once nothing else reads it.
    set out [$block findBTerm "scan_out\[$bit\]"]
    set old [$out getNet]
    $out disconnect
    $out connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
      set tie [[lindex [$old getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
    puts "Scan chain $bit on $clock: [llength $chain] flops"
  }
}

# Each scan port gets a buffer of its own, as every other switching port has: the chains join
# their ports straight to a flop, and sign-off wants a buffer between every port and its logic.
# Repair takes out buffers that no limit needs, so these are kept by dont_touch.
proc only_buffers {iterms} {
  foreach iterm $iterms {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return [llength $iterms]
}
set buffered 0
dict for {clock bits} $scan_chains {
  foreach bit $bits {
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    if {![only_buffers [$net getITerms]]} {
      set_dont_touch [insert_buffer -buffer_cell $scan_port_buffer -net [get_nets [$net getName]] \
        -buffer_name "scan_in_${bit}_buffer" -net_name "scan_in_${bit}_net"]
      incr buffered
    }
    set net [[$block findBTerm "scan_out\[$bit\]"] getNet]
    if {[llength [$net getITerms]] != 1 || ![only_buffers [$net getITerms]]} {
      set_dont_touch [insert_buffer -buffer_cell $scan_port_buffer -load_pins [get_ports "scan_out\[$bit\]"] \
        -buffer_name "scan_out_${bit}_buffer" -net_name "scan_out_${bit}_net"]
      incr buffered
    }
  }
}
puts "Buffers put on $buffered scan ports"

source flow/common/supplies.tcl
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
