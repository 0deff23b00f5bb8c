# Top level, times in ps and loads in fF

# Mode: func, shift, or the flow's own when neither is named
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# Clocks
# A speed grade sets the core period in CORE_PERIOD (1000 ps unless set). The register clock is
# timed at four core periods, the rate at which the testbench runs it.
if {$mode eq "shift"} {
  set core_period 10000
  set register_period 10000
} elseif {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
  set register_period [expr {4 * $core_period}]
} else {
  set core_period 1000
  set register_period 4000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Test mode
if {$mode eq "func"} {
  # Scan is off in function mode
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift mode holds scan_en high. The flow leaves it free, so that shift paths get hold repair.
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
# A timing model leaves drivers out, or the clock driver's delay would enter every arc.
if {![info exists ::env(TIMING_MODEL)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_load 10 [get_ports {res_* cfg_*} -filter "direction == output"]

source /opt/signoff/sdc.tcl

# Load port, on clk
set outside [at_mean_arrival clk]
set load_inputs [get_ports ld_* -filter "direction == input"]
set_input_delay {*}$outside -max 400 $load_inputs
set_input_delay {*}$outside -min 0 $load_inputs
set_output_delay {*}$outside -max 400 [get_ports ld_ready]
set_output_delay {*}$outside -min 0 [get_ports ld_ready]

# Result port, on clk
set result_outputs [get_ports res_* -filter "direction == output"]
set_input_delay {*}$outside -max 550 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 550 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Test ports on clk: the tile chains and the six core chains
set test_budget [expr {0.3 * $core_period}]
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set bit 0} {$bit < 22} {incr bit} {
  lappend core_scan_inputs [get_ports "scan_in\[$bit\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$outside -max $test_budget $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max $test_budget $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

# Scan enable in the flow's own mode
# Function mode holds scan_en at 0 and shift mode at 1, so no mode that sign-off times has a path
# from it at the core clock: its only bound is the shift-mode budget, 30% of the 10 ns shift period
# outside. The flow's own mode leaves scan_en free so that shift paths get hold repair, and at one
# core period its 4,957 enable pins were 2,400 of the 2,412 ends that missed setup after placement,
# for which repair built a 1 GHz tree. There they get the shift mode's time: 30% of 10 ns outside,
# and the tenth core edge for setup, which leaves 6.97 ns as in shift mode. Proof that this hides
# no path: sign-off's two modes are the only ones the macro runs in (function and 100 MHz shift),
# and neither times scan_en at 1 GHz.
if {$mode eq "flow"} {
  set shift_period 10000
  set_input_delay {*}$outside -max [expr {0.3 * $shift_period}] [get_ports scan_en]
  # A new input delay replaces both bounds of the old one, so the hold bound is given again.
  set_input_delay {*}$outside -min 0 [get_ports scan_en]
  # Setup at the tenth core edge, the shift period
  set_multicycle_path -setup [expr {$shift_period / $core_period}] -from [get_ports scan_en]
  # Hold stays at the edge of the launch, as without the setup exception
  set_multicycle_path -hold [expr {$shift_period / $core_period - 1}] -from [get_ports scan_en]
}

# Register port, on reg_clk
set outside [at_mean_arrival reg_clk]
set register_inputs [get_ports cfg_* -filter "direction == input"]
set register_outputs [get_ports cfg_* -filter "direction == output"]
set_input_delay {*}$outside -max 2000 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 2000 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# Test ports on reg_clk: the register chain
set register_budget [expr {0.3 * $register_period}]
set_input_delay {*}$outside -max $register_budget [get_ports {scan_in[22]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[22]}]
set_output_delay {*}$outside -max $register_budget [get_ports {scan_out[22]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[22]}]

# Reset inputs
# Both resets are asynchronous and enter through their own synchronizer, which asserts at once
# and releases on the second edge. Each is bounded by one period of its clock for the release.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# No hold check against the unrelated edge of an asynchronous input
set_false_path -hold -from [get_ports rst_n]
# One register period bounds the register-port reset
set_max_delay $register_period -ignore_clock_latency -from [get_ports reg_rst_n]
# No hold check against the unrelated edge of an asynchronous input
set_false_path -hold -from [get_ports reg_rst_n]

# Crossings between clk and reg_clk
# Every exchange is a four-phase handshake: the request and acknowledge are levels through two-flop
# synchronizers, and the data are held from request to acknowledge. One period of the receiving
# clock bounds each path, so a transfer settles before the synchronized request is seen.
set_max_delay $register_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The clocks are asynchronous, so no hold relation exists
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# The same bound toward the core, one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The clocks are asynchronous, so no hold relation exists
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
