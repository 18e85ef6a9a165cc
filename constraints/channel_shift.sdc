# ============================================================================
# channel_shift.sdc - channel partition constraints, scan shift
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester's clock arrives on both clock ports; the top's clock muxes
# select clk_core for the clk_adc root in test mode
create_clock -name test_clk -period 40.0 [get_ports {clk_core clk_adc}]

# Uncertainty, setup 3% of the period
set_clock_uncertainty -setup 1.2  [get_clocks test_clk]
set_clock_uncertainty -hold  0.05 [get_clocks test_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift: every clock gate open, every flop takes its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

# The top's buffers drive every input, clocks too; the block's timing views
# are written without the clock ports' driver (flow/views.tcl)
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Ports, 40% of the test clock period outside
# ----------------------------------------------------------------------------

set test_outside [at_mean_arrival test_clk]
set data_inputs [get_ports -filter "direction == input" {adc_* ctl_* div*_enable rst_* scan_in*}]
set_input_delay  {*}$test_outside -max 16.0 $data_inputs
set_input_delay  {*}$test_outside -min 0.0  $data_inputs

# The top's buffers and wire ahead of chains 0 to 2 take at least 0.119 ns
# at the fast corner (doc/constraints.rst, Section 4.1)
set_input_delay  {*}$test_outside -min 0.1  [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$test_outside -max 16.0 [all_outputs]
set_output_delay {*}$test_outside -min 0.0  [all_outputs]
