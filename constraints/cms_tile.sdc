# Scoring tile, times in ps and loads in fF

# Mode: func, shift, or the flow's own when neither is named
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

# Core clock
# A speed grade sets the core period in CORE_PERIOD (1000 ps unless set).
if {$mode eq "shift"} {
  set period 10000
} elseif {[info exists ::env(CORE_PERIOD)]} {
  set period $::env(CORE_PERIOD)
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

# Scan enable in the flow's own mode
# Function mode holds scan_en at 0 and shift mode at 1, so no mode that sign-off times has a path
# from it at the core clock: its only bound is the shift-mode budget, 65% of the 10 ns shift period
# outside. The flow's own mode leaves scan_en free so that shift paths get hold repair, and at one
# core period its paths had repair build a 1 GHz tree for the enable. There they get the shift
# mode's time: 65% of 10 ns outside, and the tenth core edge for setup, which leaves 3.47 ns as in
# shift mode. Proof that this hides no path: sign-off's two modes are the only ones the tile runs
# in (function and 100 MHz shift), and neither times scan_en at 1 GHz. The hold check stays at the
# same edge as without the exception.
if {$mode eq "flow"} {
  set shift_period 10000
  set_input_delay {*}$outside -max [expr {0.65 * $shift_period}] [get_ports scan_en]
  # A new input delay replaces both bounds of the old one, so the hold bound is given again.
  set_input_delay {*}$outside -min 30 [get_ports scan_en]
  # Setup at the tenth core edge, the shift period
  set_multicycle_path -setup [expr {$shift_period / $period}] -from [get_ports scan_en]
  # Hold stays at the edge of the launch, as without the setup exception
  set_multicycle_path -hold [expr {$shift_period / $period - 1}] -from [get_ports scan_en]
}
