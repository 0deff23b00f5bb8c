# Metal-only ECO on the routed top: spares take the new logic, and only touched nets are routed again
set corners {SS FF}
set ::clock_tree_built 1
source flow/cms_top/setup.tcl
source flow/common/reports.tcl
set reports $::env(FLOW_REPORTS)
file mkdir $reports
set block [ord::get_db_block]

set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Nothing may move: every instance is locked for the session
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
    $inst setPlacementStatus LOCKED
  }
}

# Edits
# A spare gate's inputs sit on its group's dont_touch tie net, so the flag comes off each net and
# cell for the change and goes back on the spare afterwards.
set touched {}
set taken {}
proc eco_connect {inst_name pin net_name} {
  global block touched taken
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: $inst_name has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} {
      error "ECO: no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
  }
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $net setDoNotTouch 0
  dict set touched [$net getName] 1
  $iterm connect $net
  $inst setDoNotTouch $keep
  if {[string match spare_* $inst_name]} {
    dict set taken $inst_name 1
  }
}

# A placement ECO creates cells where the new logic wants them; a metal-only one creates none
set created {}
proc eco_create {inst_name master_name x y} {
  global block created
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend created $inst
}

global_route -start_incremental
source $::env(ECO_EDITS)
if {[llength $created]} {
  # Fill gives way to the new cells, which are legalized alone and filled around again
  set fill {}
  set kept {}
  foreach inst $placed {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      lappend fill $inst
    } else {
      lappend kept $inst
    }
  }
  set placed $kept
  foreach inst $fill {
    odb::dbInst_destroy $inst
  }
  detailed_placement
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  source flow/common/supplies.tcl
  foreach inst $created {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] 1
      }
    }
  }
  puts "ECO: [llength $created] cells created"
}
puts "ECO: [dict size $taken] spares taken, [dict size $touched] nets touched"

# Touched nets lose their wires and are routed again; tie nets stay dont_touch
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[string match spare_*_tielo0_net $name]} {
    $net setDoNotTouch 1
  }
}
global_route -end_incremental
source flow/common/supplies.tcl
detailed_route -output_drc $reports/10_eco_drc.rpt

foreach inst $placed {
  $inst setPlacementStatus PLACED
}

# Lists for the record
set out [open $reports/10_eco_nets.txt w]
puts $out [join [lsort [dict keys $touched]] \n]
close $out
set out [open $reports/10_eco_taken.txt w]
puts $out [join [lsort [dict keys $taken]] \n]
close $out

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
stage_reports 10_eco
