# Scoring tile, times in ps and loads in fF

# Mode: func, shift, or the flow's own when neither is named
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# Core clock
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode
if {$mode eq "func"} {
  # Scan is off in function mode
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift mode holds scan_en high. The flow leaves it free, so that shift paths get hold repair.
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
# A timing model leaves drivers out, or the clock driver's delay would enter every arc.
if {![info exists ::env(TIMING_MODEL)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $inputs
}
set_load 5 $outputs

# Boundary budget
# Every input is registered at the pins and every output comes from a flop, so the tile needs
# about a third of the cycle (port buffer, wire to the edge row, setup or clock to output).
# The top keeps 650 ps each way for its stub register, the stub wires and their buffers:
# 1000 - 30 uncertainty - 650 = 320 ps inside the tile.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.65 * $period}]
set_input_delay {*}$outside -max $budget $inputs
# An input changes no earlier than the clock to output of the stub register that drives it
set_input_delay {*}$outside -min 30 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs
