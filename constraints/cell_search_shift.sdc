# ============================================================================
# cell_search_shift.sdc - top-level constraints, scan shift
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester's clock on clk_core; the clock muxes select it for the clk_adc
# and pclk roots, and every gate is open
create_clock -name test_clk -period 40.0 [get_ports clk_core]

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

# Scan shift: clock muxes on clk_core, every gate open, every flop takes its
# scan input, each synchronized reset follows its port
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Ports, 40% of the test clock period outside
# ----------------------------------------------------------------------------

# The tester drives and samples every port on test_clk, the resets too
set test_outside [at_mean_arrival test_clk]
set data_inputs  [get_ports -filter "direction == input" {adc* rpt_ready paddr* psel penable pwrite pwdata* rst_n rst_adc_n presetn scan_in*}]
set data_outputs [get_ports {rpt_data* rpt_valid rpt_last prdata* pready pslverr scan_out*}]
set_input_delay  {*}$test_outside -max 16.0 $data_inputs
set_input_delay  {*}$test_outside -min 0.0  $data_inputs
set_output_delay {*}$test_outside -max 16.0 $data_outputs
set_output_delay {*}$test_outside -min 0.0  $data_outputs

# The functional clock ports reach nothing in shift, where the clock muxes
# select clk_core; they take the data ports' budget only to be constrained
set_input_delay {*}$test_outside -max 16.0 [get_ports {clk_adc pclk}]
set_input_delay {*}$test_outside -min 0.0  [get_ports {clk_adc pclk}]

# rpt_clk carries test_clk, not data: its delay only marks the port as
# constrained, and the clock reaching it is no data path to time
set_output_delay {*}$test_outside -max 16.0 [get_ports rpt_clk]
set_output_delay {*}$test_outside -min 0.0  [get_ports rpt_clk]
set_false_path -to [get_ports rpt_clk]
