# Elaenia-AOI scan shift mode
source /opt/signoff/sdc.tcl

# shift clock, 25 MHz
# Test mode opens every clock gate, the divider too, so one clock reaches every register.
set clk_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]

# margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# The chains shift with test mode on, which opens the clock gates and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# every port, 50% of clk
set core [at_mean_arrival clk]
set budget [expr {0.50 * $clk_period}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max $budget $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max $budget [all_outputs]
set_output_delay {*}$core -min 0.0 [all_outputs]
