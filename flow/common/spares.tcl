# Spare cells at the places of the level's plan, fixed after global placement
source flow/$::env(FLOW_LEVEL)/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set level $::env(FLOW_LEVEL)

# Plan
set lefs [lmap vt {L R SL} {string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef}]
if {$level eq "cms_top"} {
  lappend lefs $platform/lef/fakeram_256x128.lef $tile_views/cms_tile.lef
}
set plan_file $::env(FLOW_BUILD)/reports/spares.csv
file mkdir [file dirname $plan_file]
exec python3 scripts/spare_plan.py {*}$spare_plan_options $level [file rootname $::env(FLOW_INPUT)].def {*}$lefs > $plan_file 2> $plan_file.notes
set notes [open $plan_file.notes]
puts [read $notes]
close $notes

# Nets that spare flops join: the scan enable that the scan swap gave every flop, and the clocks
set scan_enable ""
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set scan_enable [[$inst findITerm SE] getNet]
    break
  }
}
if {$scan_enable eq ""} {
  error "No scan flop gives the scan enable net"
}
proc clock_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {$net eq "NULL"} {
    error "Clock port $port has no net"
  }
  return $net
}

# Cells
# Gates and tie cells are dont_touch, so repair never sizes, buffers or removes them. Flops are
# fixed but not dont_touch, because the tree builder refuses dont_touch sinks.
set in [open $plan_file]
gets $in
set area 0.0
set counts {}
set ties {}
set keep {}
while {[gets $in line] >= 0} {
  lassign [split $line ,] name group kind master x y orient
  set cell [$db findMaster $master]
  if {$cell eq "NULL"} {
    error "No cell $master for $name"
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  set area [expr {$area + [$cell getWidth] * [$cell getHeight] / 1.0e6}]
  dict incr counts $kind

  if {$kind eq "tielo"} {
    set net [odb::dbNet_create $block "${name}_net"]
    [$inst findITerm L] connect $net
    dict set ties $group $net
  }
  if {$kind ne "flop"} {
    lappend keep $name
  }
  dict lappend members $group [list $kind $inst]
}
close $in

# Connections
# Spare inputs take the group's low tie and outputs stay open. A spare flop has only D tied: its
# clock and scan enable join the tree and the scan enable's net here, and the stitch that follows
# puts it in a chain.
dict for {group cells} $members {
  set low [dict get $ties $group]
  foreach item $cells {
    lassign $item kind inst
    set master [$inst getMaster]
    if {$kind eq "flop"} {
      set domain [expr {[string match register* $group] ? "reg_clk" : "clk"}]
      [$inst findITerm CLK] connect [clock_net $domain]
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm D] connect $low
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $low
      }
    }
  }
}
source flow/common/supplies.tcl
set_dont_touch [get_cells $keep]
set_dont_touch [get_nets [lmap net [dict values $ties] {$net getName}]]

# The outline counts the planned spare area; the plan must not stray from it
puts [format "Spare cells: %d in %d groups, %.2f um2 (outline counts %.2f um2)" \
  [tcl::mathop::+ {*}[dict values $counts]] [dict size $members] $area $spare_area]
dict for {kind count} $counts {
  puts [format "  %-10s %4d" $kind $count]
}
if {abs($area - $spare_area) > 0.05 * $spare_area} {
  error "Spare area [format %.2f $area] um2 differs from the outline's $spare_area um2 by over 5%"
}

# The placer spreads the cells that the spares overlap, keeping timing weights
global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density $place_density

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
