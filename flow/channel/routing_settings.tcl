# ============================================================================
# routing_settings.tcl - channel clock tree, routing and fill settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets too, so leaves take at
# most 8 sinks; the root is buffered every 200 um
set cts_cluster_size    8
set cts_buffer_distance 200.0
set cts_root_buffer     sg13g2_buf_16
set cts_buffers         {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Clocks balanced to one target latency, and the gate set's greatest
# distance from its clock port (um)
set balanced_clocks {clk_core clk_div2 clk_div4}
set gate_set_reach  40.0

# clk_adc's mean arrival at most this far before the synchronous trees'
# (ns), for scan shift, where one test clock drives all of them
set adc_latency_gap      0.8
set adc_root_buffers_max 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers {Metal2 Metal5}

# Share of each layer's capacity that global routing leaves to the detailed
# router; a crowded Metal2 slows detailed routing most
set layer_adjustments {
    Metal2  0.65
    Metal3  0.50
    Metal4  0.15
    Metal5  0.15
}

# ----------------------------------------------------------------------------
# Repair and fill
# ----------------------------------------------------------------------------

# Repair sessions in order, each a mode and a corner. In scan shift
# test_clk reaches the clk_adc tree too, 1.9 ns earlier than the
# synchronous trees, so shift has hold misses of its own.
set repair_steps {
    {func  slow}
    {func  fast}
    {shift slow}
    {shift fast}
}

# Hold margin at every corner (ns); 0.05 left the window SRAM's inputs
# 0.08 ns short at sign-off. Setup margin (ns), and capacitance and slew
# margins (%) for the routed wires.
set hold_margin  0.12
set setup_margin 0.0
set cap_margin   40
set slew_margin  20

set antenna_diode  sg13g2_antennanp
# A macro pin counts as protected by a diode of its net this near (um,
# Manhattan, from the pin to the diode's origin). With 25 um, legalization
# left some of the partition's SRAM-pin diodes farther (46 of them 30 to
# 59 um), each ECO session placed those again, and the added load put three
# SRAM data inputs over their slew limit (0.614 ns against 0.595)
set diode_reach    60.0
set fill_cells     {sg13g2_fill_1 sg13g2_fill_2}
set port_buffer    sg13g2_buf_4

# Detailed routing stops after this many passes, so a run that does not
# converge ends with its markers instead of running on
set route_end_iteration 40

# Rounds of diodes and rerouting after detailed routing
set antenna_rounds 3
