# ---------------------------------------------------------------------
# eq_lane.sdc
# Equalizer lane constraints, modes func and shift
# ---------------------------------------------------------------------

set lane_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set lane_mode $::env(SIGNOFF_MODE)
}

# =====================================================================
# Clock
# =====================================================================
if {$lane_mode eq "shift"} {
  set lane_period 40.0
} else {
  set lane_period 8.333
}
create_clock -name clk -period $lane_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# =====================================================================
# Mode
# =====================================================================
# Shift holds the scan enable, so only the chains and the clock gates'
# test enables are timed. In func the enable is left free, so the flow
# repairs hold on the shift paths too.
if {$lane_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# =====================================================================
# Ports
# =====================================================================
set lane_inputs  [all_inputs -no_clocks]
set lane_outputs [all_outputs]

# Drive and load
# The timing views are written without the driving cell, because it
# would be counted again in every arc of the view at the top.
if {![info exists ::env(VIEW_CORNER)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 $lane_outputs

# Budgets
# Port delays count from the mean clock arrival at the lane's registers.
if {$lane_mode eq "shift"} {
  set lane_input_max  [expr {0.6 * $lane_period}]
  set lane_output_max [expr {0.6 * $lane_period}]
} else {
  set lane_input_max  6.0
  set lane_output_max 6.0
}
set lane_input_min  0.1
set lane_output_min 0.0

source /opt/signoff/sdc.tcl
set lane_outside [at_mean_arrival clk]
set_input_delay  {*}$lane_outside -max $lane_input_max  $lane_inputs
set_input_delay  {*}$lane_outside -min $lane_input_min  $lane_inputs
set_output_delay {*}$lane_outside -max $lane_output_max $lane_outputs
set_output_delay {*}$lane_outside -min $lane_output_min $lane_outputs
