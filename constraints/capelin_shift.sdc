# ---------------------------------------------------------------------
# capelin_shift.sdc
# Scan shift mode constraints of the top level
# ---------------------------------------------------------------------

# ---------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------
# Shift holds the scan enable and the test mode asserted, so every scan
# flip-flop takes its scan input and the reset bypasses the synchronizer.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers, which
# exists once the clock tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set half_period 20.0

# ---------------------------------------------------------------------
# Streams
# ---------------------------------------------------------------------
set stream_in [get_ports {in_valid in_kind* in_first in_last in_data* out_ready}]
set_input_delay {*}$outside -max $half_period $stream_in
set_input_delay {*}$outside -min 0.0 $stream_in

set stream_out [get_ports {in_ready out_valid out_data* out_user* out_scale* out_first out_last}]
set_output_delay {*}$outside -max $half_period $stream_out
set_output_delay {*}$outside -min 0.0 $stream_out

# ---------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------
set scan_in [get_ports scan_in*]
set_input_delay {*}$outside -max $half_period $scan_in
set_input_delay {*}$outside -min 0.0 $scan_in

set scan_out [get_ports scan_out*]
set_output_delay {*}$outside -max $half_period $scan_out
set_output_delay {*}$outside -min 0.0 $scan_out

# ---------------------------------------------------------------------
# Reset
# ---------------------------------------------------------------------
# With test_mode at 1, rst_n drives every reset pin directly. It is
# bounded like the functional reset instead of taking a port budget.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]

# The tester releases rst_n well away from any shift edge, so the port
# has no removal check.
set_false_path -hold -from [get_ports rst_n]
