# ============================================================================
# cell_search_func.sdc - top-level constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 7.2993 [get_ports clk_core]
create_clock -name clk_adc  -period 32.5521 [get_ports clk_adc]
create_clock -name pclk     -period 20.0 [get_ports pclk]

# The top's gate set in clock_divider, found by instance name, fails loudly
# if the gate set changes shape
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

# Divided clocks on the gate outputs of the top's gate set (inner pins). Each
# edge is a clk_core edge, so every crossing among the three is timed at its
# real edge relation. The partitions' own gate sets are inside their views.
set div2_gate [gate_output u_clock_divider/*div2*/u_cell/GCLK]
set div4_gate [gate_output u_clock_divider/*div4*/u_cell/GCLK]
create_generated_clock -name clk_div2 -master_clock clk_core -edges {1 2 5} \
    -source [get_pins -of_objects [get_cells -of_objects $div2_gate] -filter "name == CLK"] $div2_gate
create_generated_clock -name clk_div4 -master_clock clk_core -edges {1 2 9} \
    -source [get_pins -of_objects [get_cells -of_objects $div4_gate] -filter "name == CLK"] $div4_gate

# clk_div2 forwarded on its port; the report stream counts from this pin
create_generated_clock -name rpt_clk -master_clock clk_div2 -divide_by 1 \
    -source $div2_gate [get_ports rpt_clk]

# Uncertainty, setup 3% of the period rounded up to the picosecond
set_clock_uncertainty -setup 0.219 [get_clocks clk_core]
set_clock_uncertainty -setup 0.438 [get_clocks clk_div2]
set_clock_uncertainty -setup 0.876 [get_clocks clk_div4]
set_clock_uncertainty -setup 0.977 [get_clocks clk_adc]
set_clock_uncertainty -setup 0.600 [get_clocks pclk]
set_clock_uncertainty -setup 0.438 [get_clocks rpt_clk]
set_clock_uncertainty -hold  0.050 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: clock gates follow their enables, the clock muxes pass
# clk_adc and pclk, scan shift is off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The timer's clock check passes clk_core through each clock mux despite the
# case analysis above, and names clk_adc and pclk registers as clocked by both;
# the unselected input's arc is disabled to match the case analysis
set_disable_timing -from A1 -to X [get_cells {u_adc_clock_mux/u_cell u_apb_clock_mux/u_cell}]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# ADC, clk_adc
# ----------------------------------------------------------------------------

set adc_outside [at_mean_arrival clk_adc]
set_input_delay {*}$adc_outside -max 14.6 [get_ports {adc*_i* adc*_q* adc*_valid}]
set_input_delay {*}$adc_outside -min 0.0  [get_ports {adc*_i* adc*_q* adc*_valid}]

# ----------------------------------------------------------------------------
# Report stream, rpt_clk
# ----------------------------------------------------------------------------

set report_outside [at_mean_arrival rpt_clk]
set_input_delay  {*}$report_outside -max 7.3 [get_ports rpt_ready]
set_input_delay  {*}$report_outside -min 0.0 [get_ports rpt_ready]
set_output_delay {*}$report_outside -max 7.3 [get_ports {rpt_data* rpt_valid rpt_last}]
set_output_delay {*}$report_outside -min 0.0 [get_ports {rpt_data* rpt_valid rpt_last}]

# The clock port carries no data, so its budget, on the clock it forwards,
# times no path; it keeps the port from counting as an unconstrained endpoint
set forwarded_outside [at_mean_arrival clk_div2]
set_output_delay {*}$forwarded_outside -max 7.3 [get_ports rpt_clk]
set_output_delay {*}$forwarded_outside -min 0.0 [get_ports rpt_clk]

# ----------------------------------------------------------------------------
# APB, pclk
# ----------------------------------------------------------------------------

set apb_outside [at_mean_arrival pclk]
set_input_delay  {*}$apb_outside -max 9.0 [get_ports {paddr* psel penable pwrite pwdata*}]
set_input_delay  {*}$apb_outside -min 0.0 [get_ports {paddr* psel penable pwrite pwdata*}]
set_output_delay {*}$apb_outside -max 9.0 [get_ports {prdata* pready pslverr}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {prdata* pready pslverr}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Each chain stays in one clock tree, so its ports take that clock here.
# Scan data is not sampled while scan_en is held low, so these budgets only
# keep the ports constrained: 40% of the clk_core period outside for the
# synchronous chains, as every port has in scan shift, which leaves the
# partitions' chain heads room for the top's wire, and half a period for
# the others. Top
# chains 0 to 3 run on clk_core, clk_div2, clk_adc and pclk. Partition c's
# chains on ports 4c+4 to 4c+7 run on clk_core, clk_div2, clk_div4 and
# clk_adc; the partition's view counts the first three from its clk_core pin.
set core_outside [at_mean_arrival clk_core]
set div2_outside [at_mean_arrival clk_div2]
set scan_clock {
    0 core   1 div2   2 adc    3 apb
    4 core   5 core   6 core   7 adc
    8 core   9 core  10 core  11 adc
   12 core  13 core  14 core  15 adc
   16 core  17 core  18 core  19 adc
}
set scan_budget [dict create core 2.92 div2 2.92 adc 16.28 apb 10.0]
dict for {chain clock} $scan_clock {
    set outside [set ${clock}_outside]
    set budget  [dict get $scan_budget $clock]
    set_input_delay  {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$outside -min 0.0     [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0     [get_ports "scan_out\[$chain\]"]
}

# ----------------------------------------------------------------------------
# Reset ports
# ----------------------------------------------------------------------------

# Asynchronous resets: each asserts at once and is released through a
# synchronizer in every clock it reaches, so its paths are bounded to one
# period of the fastest clock it reaches instead of timed against an edge
set_input_delay 0.0 -clock clk_core [get_ports rst_n]
set_input_delay 0.0 -clock clk_adc  [get_ports rst_adc_n]
set_input_delay 0.0 -clock pclk     [get_ports presetn]
set_max_delay 7.2993  -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 14.5986 -ignore_clock_latency -from [get_ports {rst_adc_n presetn}]

# Hold has no meaning for an asynchronous input; the bound above stays
set_false_path -hold -from [get_ports {rst_n rst_adc_n presetn}]

# ----------------------------------------------------------------------------
# Asynchronous crossings
# ----------------------------------------------------------------------------

# APB request and acknowledge toggles with the words they carry, and the
# reset copies on each side: toggles pass four-stage synchronizers and the
# words are held until taken, so the crossing is bounded to one clk_div2
# period, the faster clock, instead of timed
set_max_delay 14.5986 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_div2]
set_max_delay 14.5986 -ignore_clock_latency -from [get_clocks clk_div2] -to [get_clocks pclk]

# Start request toggle into clk_adc and the reset copies on each side,
# through synchronizer cells; bounded to one clk_div2 period
set_max_delay 14.5986 -ignore_clock_latency -from [get_clocks clk_div2] -to [get_clocks clk_adc]
set_max_delay 14.5986 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_div2]

# Reset copy inside the partitions: rst_adc_n into the sample FIFO's read
# side, through synchronizer cells. The partition's timing view counts its
# clk_div4 registers from its clk_core pin, so it shows here as clk_adc to
# clk_core. Bounded to one clk_div4 period, the faster clock.
set_max_delay 29.1972 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_core]

# Hold has no meaning between asynchronous clocks; the bounds above stay
set_false_path -hold -from [get_clocks clk_adc]  -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk]     -to [get_clocks clk_div2]
set_false_path -hold -from [get_clocks clk_div2] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_div2] -to [get_clocks clk_adc]
set_false_path -hold -from [get_clocks clk_adc]  -to [get_clocks clk_div2]
