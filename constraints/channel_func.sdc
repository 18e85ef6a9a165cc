# ============================================================================
# channel_func.sdc - channel partition constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 7.2993 [get_ports clk_core]
create_clock -name clk_adc  -period 32.5521 [get_ports clk_adc]

# The partition's gate set, found by instance name, fails loudly if the
# gate set changes shape
proc gate_output {pattern} {
    set found {}
    foreach pin [get_pins -hierarchical */u_cell/GCLK] {
        if {[string match $pattern [get_full_name $pin]]} {
            lappend found $pin
        }
    }
    if {[llength $found] != 1} {
        error "gate_output: [llength $found] clock gates match $pattern"
    }
    return $found
}

# Divided clocks on the gate outputs of the partition's gate set (inner pins).
# Each edge is a clk_core edge, so every crossing among the three is timed at
# its real edge relation.
set div2_gate [gate_output u_clock_gates/*div2*/u_cell/GCLK]
set div4_gate [gate_output u_clock_gates/*div4*/u_cell/GCLK]
create_generated_clock -name clk_div2 -master_clock clk_core -edges {1 2 5} \
    -source [get_pins -of_objects [get_cells -of_objects $div2_gate] -filter "name == CLK"] $div2_gate
create_generated_clock -name clk_div4 -master_clock clk_core -edges {1 2 9} \
    -source [get_pins -of_objects [get_cells -of_objects $div4_gate] -filter "name == CLK"] $div4_gate

# Uncertainty, setup 3% of the period rounded up to the picosecond
set_clock_uncertainty -setup 0.219 [get_clocks clk_core]
set_clock_uncertainty -setup 0.438 [get_clocks clk_div2]
set_clock_uncertainty -setup 0.876 [get_clocks clk_div4]
set_clock_uncertainty -setup 0.977 [get_clocks clk_adc]
set_clock_uncertainty -hold  0.050 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: clock gates follow their enables, scan shift is off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

# Clock ports get no driving cell, so the block's timing views leave the
# driver to the top's own clock tree
set data_inputs [get_ports -filter "direction == input" {adc_* ctl_* div*_enable rst_* scan_in*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# ADC interface, clk_adc
# ----------------------------------------------------------------------------

# Top's ADC budget of 14.6 ns plus 1.0 ns for the top's buffers and wire
set adc_outside [at_mean_arrival clk_adc]
set_input_delay {*}$adc_outside -max 15.6 [get_ports {adc_i* adc_q* adc_valid}]
set_input_delay {*}$adc_outside -min 0.0  [get_ports {adc_i* adc_q* adc_valid}]

# Start and reset from the top's clk_adc registers, half a clk_adc period
set_input_delay {*}$adc_outside -max 16.28 [get_ports {adc_start rst_adc_n}]
set_input_delay {*}$adc_outside -min 0.0   [get_ports {adc_start rst_adc_n}]

# ----------------------------------------------------------------------------
# Synchronous interfaces, half a clk_core period outside
# ----------------------------------------------------------------------------

# Enables and reset from the top's clk_core registers
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 3.65 [get_ports {div2_enable div4_enable rst_core_n}]
set_input_delay {*}$core_outside -min 0.0  [get_ports {div2_enable div4_enable rst_core_n}]

# Control and reset from the top's clk_div2 registers; energies, long-lag
# metrics, prefix sums and status to the top's clk_div2 registers
set div2_outside [at_mean_arrival clk_div2]
set_input_delay  {*}$div2_outside -max 3.65 [get_ports {ctl_* rst_div2_n}]
set_input_delay  {*}$div2_outside -min 0.0  [get_ports {ctl_* rst_div2_n}]
set_output_delay {*}$div2_outside -max 3.65 [get_ports {energy_* lag_* cp_* status_*}]
set_output_delay {*}$div2_outside -min 0.0  [get_ports {energy_* lag_* cp_* status_*}]

# Reset from the top's clk_div4 synchronizer
set div4_outside [at_mean_arrival clk_div4]
set_input_delay {*}$div4_outside -max 3.65 [get_ports rst_div4_n]
set_input_delay {*}$div4_outside -min 0.0  [get_ports rst_div4_n]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chain n stays in one clock tree (0 clk_core, 1 clk_div2, 2 clk_div4,
# 3 clk_adc), so its ports take that clock here, with that clock's budget
set_input_delay  {*}$core_outside -max 3.65  [get_ports {scan_in[0]}]
set_input_delay  {*}$core_outside -min 0.0   [get_ports {scan_in[0]}]
set_output_delay {*}$core_outside -max 3.65  [get_ports {scan_out[0]}]
set_output_delay {*}$core_outside -min 0.0   [get_ports {scan_out[0]}]
set_input_delay  {*}$div2_outside -max 3.65  [get_ports {scan_in[1]}]
set_input_delay  {*}$div2_outside -min 0.0   [get_ports {scan_in[1]}]
set_output_delay {*}$div2_outside -max 3.65  [get_ports {scan_out[1]}]
set_output_delay {*}$div2_outside -min 0.0   [get_ports {scan_out[1]}]
set_input_delay  {*}$div4_outside -max 3.65  [get_ports {scan_in[2]}]
set_input_delay  {*}$div4_outside -min 0.0   [get_ports {scan_in[2]}]
set_output_delay {*}$div4_outside -max 3.65  [get_ports {scan_out[2]}]
set_output_delay {*}$div4_outside -min 0.0   [get_ports {scan_out[2]}]
set_input_delay  {*}$adc_outside  -max 16.28 [get_ports {scan_in[3]}]
set_input_delay  {*}$adc_outside  -min 0.0   [get_ports {scan_in[3]}]
set_output_delay {*}$adc_outside  -max 16.28 [get_ports {scan_out[3]}]
set_output_delay {*}$adc_outside  -min 0.0   [get_ports {scan_out[3]}]

# ----------------------------------------------------------------------------
# Asynchronous crossings
# ----------------------------------------------------------------------------

# Sample FIFO and the reset copies on each side: Gray pointers, the reset
# copies and the FIFO words pass through synchronizer cells, so the crossing
# is bounded to one clk_div4 period, the faster clock, instead of timed
set_max_delay 29.1972 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_div4]
set_max_delay 29.1972 -ignore_clock_latency -from [get_clocks clk_div4] -to [get_clocks clk_adc]

# Hold has no meaning between asynchronous clocks; the bound above stays
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_div4]
set_false_path -hold -from [get_clocks clk_div4] -to [get_clocks clk_adc]
