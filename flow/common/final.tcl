# Fill, supplies, final checks, then extraction and sign-off-like timing at every corner
set corners {SS TT FF}
set ::clock_tree_built 1
source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/common/reports.tcl
set reports $::env(FLOW_REPORTS)
set output $::env(FLOW_OUTPUT)

# Fill
# Fillers of every threshold, so the implants close up. Decap cells are left out, because after
# routing their metal can break spacing to wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
source flow/common/supplies.tcl

# Checks
check_placement -verbose
check_antennas -report_file $reports/9_final_antennas.rpt
drt::check_drc -output_file $reports/9_final_drc.rpt

# The database and DEF go out before extraction, which drops the router's patches.
write_db $output.odb
write_def $output.def
# The netlist leaves out the fillers and taps, which have no signal pins.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $output.v

# Extraction
# The platform has one set of extraction rules, so the three corners share one extraction.
if {$signoff_extraction} {
  source flow/common/signoff_extraction.tcl
  read_signoff_extraction $output.def $output.spef
} else {
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
  set_extraction_rules_file $platform/rcx_patterns.rules
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $output.spef
  foreach corner $corners {
    read_spef -corner $corner $output.spef
  }
}

# Timing
stage_reports 9_final
clock_arrivals 9_final $port_groups

# Clock slew at the registers, by corner
set out [open $reports/9_final_clock_slew.rpt w]
foreach scene [sta::scenes] {
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge [list $scene] max 0 2]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  puts $out [format "%-3s %6.1f ps at %s" [$scene name] $worst $worst_pin]
}
close $out
