# Elaenia-AOI functional mode, 115 MHz revision
source /opt/signoff/sdc.tcl

# core clock, 115 MHz
set clk_period 8.6957
create_clock -name clk -period $clk_period [get_ports clk]

# control clock
# The divider is a clock gate whose enable toggles every cycle, so clk_ctl passes every other pulse of clk
# (high for the first half of every second clk period). Paths between clk and clk_ctl keep the default one
# clk period, because no multicycle has been proved for them.
set divider_output [get_pins -hierarchical *u_divider_gate?gate_cell/GCLK]
if {[llength $divider_output] != 1} { error "divider gate output matched [llength $divider_output] pins" }
create_generated_clock -name clk_ctl -source [get_ports clk] -edges {1 2 5} $divider_output

# margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# Scan shift and test mode are off in functional operation.
set_case_analysis 0 [get_ports test_mode]
if {![info exists scan_enable_free]} {
  # The flow's own constraints leave scan_en switching, so that the shift paths get hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# live pixels, 45% of clk
set core [at_mean_arrival clk]
set pixel_budget [expr {0.45 * $clk_period}]
set_input_delay {*}$core -max $pixel_budget [get_ports {s_pix_tdata[*] s_pix_tvalid s_pix_tlast s_pix_tuser}]
set_input_delay {*}$core -min 0.0 [get_ports {s_pix_tdata[*] s_pix_tvalid s_pix_tlast s_pix_tuser}]
set_output_delay {*}$core -max $pixel_budget [get_ports s_pix_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_pix_tready]

# reference stream, 40% of clk
set reference_budget [expr {0.40 * $clk_period}]
set_input_delay {*}$core -max $reference_budget [get_ports {s_ref_tdata[*] s_ref_tvalid s_ref_tlast s_ref_tuser}]
set_input_delay {*}$core -min 0.0 [get_ports {s_ref_tdata[*] s_ref_tvalid s_ref_tlast s_ref_tuser}]
set_output_delay {*}$core -max $reference_budget [get_ports s_ref_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_ref_tready]

# defect records, 40% of clk
set record_budget [expr {0.40 * $clk_period}]
set_output_delay {*}$core -max $record_budget [get_ports {m_def_tdata[*] m_def_tvalid m_def_tlast}]
set_output_delay {*}$core -min 0.0 [get_ports {m_def_tdata[*] m_def_tvalid m_def_tlast}]
set_input_delay {*}$core -max $record_budget [get_ports m_def_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_def_tready]

# control phase, 50% of clk
set_output_delay {*}$core -max [expr {0.50 * $clk_period}] [get_ports ctl_phase]
set_output_delay {*}$core -min 0.0 [get_ports ctl_phase]

# scan ports, 50% of clk
set_input_delay {*}$core -max [expr {0.50 * $clk_period}] [get_ports {scan_in[*] test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$core -max [expr {0.50 * $clk_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# scan enable
# In the flow's own constraints scan_en switches, but the tester changes it cycles ahead of a shift edge,
# so there it gets no board delay and its tree into every flop gets the whole clk period.
set scan_enable_budget [expr {[info exists scan_enable_free] ? 0.0 : 0.50 * $clk_period}]
set_input_delay {*}$core -max $scan_enable_budget [get_ports scan_en]

# AXI4-Lite registers, 50% of clk_ctl
set control [at_mean_arrival clk_ctl]
set control_budget [expr {0.50 * 2.0 * $clk_period}]
set csr_inputs [get_ports {s_csr_awvalid s_csr_awaddr[*] s_csr_wvalid s_csr_wdata[*] s_csr_wstrb[*]
  s_csr_bready s_csr_arvalid s_csr_araddr[*] s_csr_rready}]
set csr_outputs [get_ports {s_csr_awready s_csr_wready s_csr_bvalid s_csr_bresp[*] s_csr_arready
  s_csr_rvalid s_csr_rdata[*] s_csr_rresp[*]}]
set_input_delay {*}$control -max $control_budget $csr_inputs
set_input_delay {*}$control -min 0.0 $csr_inputs
set_output_delay {*}$control -max $control_budget $csr_outputs
set_output_delay {*}$control -min 0.0 $csr_outputs

# asynchronous resets
# rst_n and ctl_rst_n are asynchronous to clk and enter two-stage synchronizers. They keep the budget of
# any other port, and the bound below replaces the setup check at the first stage, so that the board's
# delay and our wire to the synchronizer together stay within one clk period.
set_input_delay {*}$core -max [expr {0.50 * $clk_period}] [get_ports {rst_n ctl_rst_n}]
set_input_delay {*}$core -min 0.0 [get_ports {rst_n ctl_rst_n}]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ctl_rst_n}]
# A synchronizer needs no hold check on its asynchronous input.
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]
