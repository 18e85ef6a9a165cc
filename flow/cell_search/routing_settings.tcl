# ============================================================================
# routing_settings.tcl - cell_search clock tree, routing and fill settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Leaves of at most 8 sinks for the kit's fanout limit. Root buffers every
# 300 um along the trunk: at 200 um the trunk reached the partitions'
# clk_core pins 2.532 ns after the port at placement, at 300 um 2.148 ns,
# with the worst clock pin slew 0.236 against 0.232 ns
set cts_cluster_size    8
set cts_buffer_distance 300.0
set cts_root_buffer     sg13g2_buf_16
set cts_buffers         {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

set balanced_clocks {clk_core clk_div2 clk_div4}
set gate_set_reach  40.0

# Mean clock arrival inside the routed partition, from its clk_core pin
# (the partition's own extracted slow-corner report)
set partition_clock_report $project_dir/build/channel/channel_slow_clock_arrivals.txt

# A partition's mean clock latency inside it, from that report: on the
# line of the balanced clocks, or of one clock
proc partition_latency {file {clock clk_core+clk_div2+clk_div4}} {
    set source [open $file]
    set mean ""
    set pattern "^[string map {+ \\+} $clock]\\s+\\S+\\s+\\d+\\s+\\S+\\s+(\\S+)"
    while {[gets $source line] >= 0} {
        if {[regexp $pattern $line -> value]} {
            set mean $value
        }
    }
    close $source
    if {$mean eq ""} {
        error "no mean latency of $clock in $file"
    }
    return $mean
}

# The top's registers spread wider than a partition's, so with their mean
# on the partitions' the die's latest sink was a top register. On the
# routed top of the 300 um trunk, with derates, the top's clk_div2 sinks
# spanned 3.964 to 4.693 ns and the partitions' 3.876 to 4.681 ns, and the
# worst pair (skew 0.722 ns) was a top register late against a partition
# register early. Their mean is put this far before the partitions' (ns).
set top_register_offset 0.05

# Delay cell for padding a branch towards the die-wide target, and the
# largest number of them on one branch
set pad_cell     sg13g2_buf_16
set pad_cells_max 60

# The kit's fanout limit, for tree nets that the builder left over it
set cts_fanout_max 8

# Each clock mux beside its functional clock port, and the delay cell that
# pads its test input (the scan-shift clock) towards the target: clk_core
# runs through it in the functional mode too, so a small cell
set clock_mux_ports {
    u_adc_clock_mux/u_cell clk_adc
    u_apb_clock_mux/u_cell pclk
}
set shift_pad_cell sg13g2_dlygate4sd3_1

# Trunk buffer that feeds a mux's test input, where the builder's own
# branch to it ran the long way round
set clock_mux_test_sources {
    u_adc_clock_mux/u_cell clkbuf_0_clk_core
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers {Metal2 TopMetal1}

# The trunk crosses the die: at the stock clock estimate of 2.5 ohm/um it
# took 1.9 ns from the port to the tree's root alone
set clock_layers {Metal4 TopMetal1}

# Horizontal capacity binds in the logic band where it meets the middle
# block (x 1,200 to 1,600 and 3,400 to 4,200 um): the buses of the outer
# partitions and SRAM banks cross there on Metal3 and Metal5 alone, since
# the partitions block both and the SRAMs block Metal3. At 0.50 and 0.15
# the global router left 1,699 gcells over after 5 iterations and did not
# converge in 50, with 0 markers in every earlier detailed route of this
# level; 0.35 and 0.10 free 30% more Metal3 and 6% more Metal5
set layer_adjustments {
    Metal2     0.65
    Metal3     0.35
    Metal4     0.15
    Metal5     0.10
    TopMetal1  0.15
}

# ----------------------------------------------------------------------------
# Repair and fill
# ----------------------------------------------------------------------------

set repair_steps {
    {func  slow}
    {func  fast}
    {shift slow}
    {shift fast}
}

set hold_margin  0.12
set setup_margin 0.0
set cap_margin   40
set slew_margin  30

# Margins of the ECO's repair, which sees the extracted routes themselves
set eco_slew_margin 10
set eco_cap_margin  10
set eco_hold_margin 0.03

set antenna_diode  sg13g2_antennanp
# A macro pin counts as protected by a diode of its net this near (um,
# Manhattan, from the pin to the diode's origin). With 25 um, legalization
# left some of the partition's SRAM-pin diodes farther (46 of them 30 to
# 59 um), each ECO session placed those again, and the added load put three
# SRAM data inputs over their slew limit (0.614 ns against 0.595)
set diode_reach    60.0
set fill_cells     {sg13g2_fill_1 sg13g2_fill_2}
set port_buffer    sg13g2_buf_4

set route_end_iteration 40
set antenna_rounds 3

# ----------------------------------------------------------------------------
# Forwarded clock
# ----------------------------------------------------------------------------

# rpt_clk left its port 1.7 ns before the clk_div2 registers that launch
# and capture the report stream (2.59 against 4.33 ns at the slow corner
# on the third pass), so rpt_ready's hold check at the fast corner took
# four delay cells (2.4 ns), which then missed setup by 0.777 ns at the
# slow corner. In the first repair session, once the ports are buffered,
# the port's branch is padded beside the port until it reaches the mean
# arrival of the clock's registers: the stream's budgets count from the
# port's edge, so clock and data leave the block together. Each entry:
# the port, the generated clock on it, and the clock of its registers.
set forwarded_clock_ports {rpt_clk rpt_clk clk_div2}

proc port_clock_arrival {port clock} {
    sta::worst_slack_cmd max
    set pin [sta::get_port_pin [get_ports $port]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock]} {
        error "no $clock arrival at port $port"
    }
    return [sta::time_sta_ui [lindex [dict get $times $clock] 1]]
}

proc level_before_timing_repair {} {
    global forwarded_clock_ports pad_cell pad_cells_max
    set block [ord::get_db_block]
    foreach {port port_clock clock} $forwarded_clock_ports {
        set target [mean_clock_arrival $clock]
        set box [[$block findBTerm $port] getBBox]
        set die [$block getDieArea]
        set x [ord::dbu_to_microns [$box xCenter]]
        set y [ord::dbu_to_microns [$box yCenter]]
        set y [expr {$y > [ord::dbu_to_microns [$die yCenter]] ? $y - 10.0 : $y + 10.0}]
        set pin [sta::get_port_pin [get_ports $port]]
        set added 0
        while {[port_clock_arrival $port $port_clock] < $target - 0.05} {
            if {$added >= $pad_cells_max} {
                error "$port: $added pads do not reach $target ns"
            }
            insert_buffer -buffer_cell $pad_cell -load_pins [list $pin] -location [list $x $y] \
                -buffer_name ${port}_pad$added -net_name ${port}_pad$added
            estimate_parasitics -placement
            incr added
        }
        puts [format "%s: %d pads, %.3f ns against the mean %.3f ns of %s registers" $port $added \
            [port_clock_arrival $port $port_clock] $target $clock]
    }
}
