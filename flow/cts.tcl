# ============================================================================
# cts.tcl - clock trees of the placed design
# ============================================================================

source [file join [file dirname [info script]] routing.tcl]

load_stage place
read_sdc_strict $project_dir/$sdc_file(func)
set_parasitics_model
set_stage_routing
set_level_dont_use

# ----------------------------------------------------------------------------
# Gate set at the clock entry
# ----------------------------------------------------------------------------

# The three gated trees start together only if the gates sit at the port:
# each goes to the top rows under the clk_core pin, one row apart, and is
# fixed once legal
set block  [ord::get_db_block]
set port   [[$block findBTerm clk_core] getBBox]
set port_x [$port xCenter]
set port_y [$port yCenter]
set row    [[[lindex [$block getRows] 0] getSite] getHeight]
set top    [[$block getCoreArea] yMax]
set gates  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates $inst
    }
}
set index 1
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    $inst setLocation [expr {$port_x - [[$inst getMaster] getWidth] / 2}] [expr {$top - $index * $row}]
    incr index
}
detailed_placement
foreach inst $gates {
    lassign [$inst getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $port_x) + abs($y - $port_y)}]]
    if {$distance > $gate_set_reach} {
        error [format "clock gate %s %.1f um from clk_core" [$inst getName] $distance]
    }
    puts [format "clock gate %s %.1f um from clk_core" [$inst getName] $distance]
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# The divided clocks are generated on the gate outputs. The tree builder
# balances only sinks that its own clock reaches, so they are taken off
# while it runs, and clk_core passes the gates to every synchronous sink.
# The next stage reads the SDC again.
delete_generated_clock [get_clocks {clk_div2 clk_div4}]

clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -distance_between_buffers $cts_buffer_distance \
    -root_buf $cts_root_buffer -buf_list $cts_buffers -repair_clock_nets
set_propagated_clock [all_clocks]

# The gates are of drive strength 1. Left to drive the wire to their trees'
# first buffers they took 0.9 ns at global route against 0.4 ns estimated,
# which unbalanced the trees; each now drives one root buffer beside it.
# Before the tree is built, the builder takes such a buffer for a finished
# tree and skips the net.
foreach inst $gates {
    set gate_net [[$inst findITerm GCLK] getNet]
    lassign [$inst getLocation] x y
    set beside [expr {$x + [[$inst getMaster] getWidth]}]
    insert_buffer -net [$gate_net getName] -buffer_cell $cts_root_buffer \
        -location [list [ord::dbu_to_microns $beside] [ord::dbu_to_microns $y]] \
        -buffer_name [string map {/ _} [$inst getName]]_root
}

# ----------------------------------------------------------------------------
# clk_adc latency
# ----------------------------------------------------------------------------

# In scan shift test_clk drives the clk_adc tree too, and its registers
# arrived 1.43 ns before the test clock's mean (port skew allows 1.2) and
# up to 1 ns before the clk_div4 registers they feed. Buffers at its root
# bring it within adc_latency_gap of the synchronous trees' mean.
estimate_parasitics -placement
set adc_root [[[$block findBTerm clk_adc] getNet] getName]
set adc_pin  [[$block findBTerm clk_adc] getBBox]
set added    0
while {[mean_clock_arrival clk_adc] < [mean_clock_arrival clk_core] - $adc_latency_gap} {
    if {$added >= $adc_root_buffers_max} {
        error "clk_adc: $added root buffers do not reach the synchronous trees' mean"
    }
    insert_buffer -net $adc_root -buffer_cell $cts_root_buffer \
        -location [list [ord::dbu_to_microns [$adc_pin xCenter]] [expr {[ord::dbu_to_microns [$adc_pin yCenter]] + 15.0}]] \
        -buffer_name clk_adc_delay
    incr added
    estimate_parasitics -placement
}
puts [format "clk_adc: %d root buffers, mean arrival %.3f ns against %.3f ns" $added \
    [mean_clock_arrival clk_adc] [mean_clock_arrival clk_core]]

detailed_placement
check_placement -verbose
connect_supplies
require_supplies_connected

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_arrivals $build_dir/cts_clock_arrivals.txt $balanced_clocks
print_file $build_dir/cts_clock_arrivals.txt
report_cts
report_design_area
write_db $build_dir/cts.odb
