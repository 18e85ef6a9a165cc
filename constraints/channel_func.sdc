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

# The top's buffers drive every input, clocks too; the block's timing views
# are written without the clock ports' driver (flow/views.tcl)
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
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

# Enables and resets from the top's clk_core, clk_div2 and clk_div4
# registers, control from its clk_div2 registers; energies, long-lag
# metrics, prefix sums and status to its clk_div2 registers. Every crossing
# among the three clocks fits one clk_core period, and the partition's
# timing view counts every arc from its clk_core pin, so each port is
# budgeted against clk_core, whose edges include every divided edge.
set core_outside [at_mean_arrival clk_core]
set core_inputs  [get_ports {div2_enable div4_enable rst_core_n rst_div2_n rst_div4_n ctl_*}]
set core_outputs [get_ports {energy_* lag_* cp_* status_*}]
set_input_delay  {*}$core_outside -max 3.65 $core_inputs
set_input_delay  {*}$core_outside -min 0.0  $core_inputs
set_output_delay {*}$core_outside -max 3.65 $core_outputs
set_output_delay {*}$core_outside -min 0.0  $core_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains 0 to 2 run on clk_core, clk_div2 and clk_div4 and chain 3 on clk_adc
# (one chain a clock tree), so their ports take clk_core or clk_adc here.
# Chains 0 to 2 meet the top's scan pins through no top register, so their
# budget adds 1.45 ns for the top's buffers and wire to the top's own
# 2.92 ns (flat timing measured up to 1.39 ns at the slow corner). The
# same buffers and wire take at least 0.119 ns at the fast corner, so the
# inputs' minimum is 0.1 ns: at 0, hold repair put two delay cells on
# scan_in[2] and left it 0.25 ns short of setup at the slow corner.
set_input_delay  {*}$core_outside -max 4.37  [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay  {*}$core_outside -min 0.1   [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$core_outside -max 4.37  [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core_outside -min 0.0   [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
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

# Hold has no meaning between asynchronous clocks; the bounds above stay
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_div4]
set_false_path -hold -from [get_clocks clk_div4] -to [get_clocks clk_adc]
