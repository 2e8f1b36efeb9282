# ---------------------------------------------------------------------
# capelin_func.sdc
# Functional mode constraints of the top level
# ---------------------------------------------------------------------

# ---------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------
create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------
# Function holds test_mode at 0, so the reset synchronizer is never
# bypassed and rst_n reaches only the synchronizer.
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------
# The timing views are written without the driving cell, because it
# would be counted again in every arc of the view at the chip level.
if {![info exists ::env(VIEW_CORNER)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers, which
# exists once the clock tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ---------------------------------------------------------------------
# Input stream from the front end
# ---------------------------------------------------------------------
set stream_in [get_ports {in_valid in_kind* in_first in_last in_data* out_ready}]
set_input_delay {*}$outside -max 3.3 $stream_in
set_input_delay {*}$outside -min 0.0 $stream_in

# ---------------------------------------------------------------------
# Output stream to the decoder
# ---------------------------------------------------------------------
set stream_out [get_ports {in_ready out_valid out_data* out_user* out_scale* out_first out_last}]
set_output_delay {*}$outside -max 4.2 $stream_out
set_output_delay {*}$outside -min 0.0 $stream_out

# ---------------------------------------------------------------------
# Test ports
# ---------------------------------------------------------------------
set test_in [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 3.3 $test_in
set_input_delay {*}$outside -min 0.0 $test_in

set test_out [get_ports scan_out*]
set_output_delay {*}$outside -max 4.2 $test_out
set_output_delay {*}$outside -min 0.0 $test_out

# ---------------------------------------------------------------------
# Reset
# ---------------------------------------------------------------------
# rst_n is asserted asynchronously and reaches the synchronizer and,
# through the test_mode bypass, every reset pin. It is bounded to one
# period without clock latency instead of taking a port budget.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]

# Release of rst_n has no fixed phase to clk. The synchronizer handles
# it in function and the tester holds it in test, so the port has no
# removal check.
set_false_path -hold -from [get_ports rst_n]
