# Scan swap: each plain flop becomes the scan flop of its size, edge and threshold
source flow/$::env(FLOW_LEVEL)/setup.tcl
set db [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm scan_en]
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $enable_port connect $scan_enable
}

# The reset synchronizers' DFFASRHQN flops have no scan twin, so the pattern leaves them out.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge size vt]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops"

source flow/common/supplies.tcl
write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
