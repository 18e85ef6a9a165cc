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
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match $entry_gates [$inst getName]]} {
        lappend gates $inst
    }
}
if {[llength $gates] != 3} {
    error "[llength $gates] clock gates match $entry_gates, not the gate set's 3"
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
# Entry branches
# ----------------------------------------------------------------------------

# Sink pins behind a clock net, through buffers and the units' clock gates
proc sinks_behind {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || $master eq "sg13g2_slgcp_1"} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } else {
                lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $found
}

# The builder's padding buffers on the path from the port to a gate's
# clock input that drive nothing else, nearest first
proc padding_chain {gate} {
    set chain {}
    set net [[$gate findITerm CLK] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
        if {[string match *delaybuf_* [$inst getName]] && [llength [$net getITerms]] == 2} {
            lappend chain $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return $chain
}

# The buffer's loads move to its input net, and the buffer goes
proc bypass_buffer {inst} {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

proc branch_means {gates} {
    set times [dict create]
    dict for {clock pins} [::clock_arrival::latencies {}] {
        dict for {pin corners} $pins {
            dict set times [string map {\\ {}} [get_full_name $pin]] [sta::time_sta_ui [lindex [dict values $corners] 0]]
        }
    }
    set means [dict create]
    foreach gate $gates {
        set sum 0.0
        set count 0
        foreach name [sinks_behind [[$gate findITerm GCLK] getNet]] {
            set name [string map {\\ {}} $name]
            if {[dict exists $times $name]} {
                set sum [expr {$sum + [dict get $times $name]}]
                incr count
            }
        }
        if {$count == 0} {
            error "no timed sink behind [$gate getName]"
        }
        dict set means $gate [expr {$sum / $count}]
    }
    return $means
}

# The builder pads the shorter entry branches with buffer chains ahead of
# their gates, from its own delay estimate. With gates inside the units it
# took the clk_div4 branch for longer than it is, so the chains are trimmed
# until the three branches' mean arrivals agree within branch_tolerance.
# The placement estimate misjudges the branches by different amounts, so
# each mean is first corrected by branch_corrections, the extracted final
# arrival less this estimate as measured on a routed build.
proc corrected_means {gates} {
    global branch_corrections
    set means {}
    dict for {gate mean} [branch_means $gates] {
        set correction ""
        foreach {pattern value} $branch_corrections {
            if {[string match $pattern [$gate getName]]} {
                set correction $value
            }
        }
        if {$correction eq ""} {
            error "no branch correction matches [$gate getName]"
        }
        lappend means $gate [expr {$mean + $correction}]
    }
    return $means
}

while {1} {
    estimate_parasitics -placement
    set means [corrected_means $gates]
    set order [lsort -real -stride 2 -index 1 $means]
    lassign [lrange $order 0 1] short short_mean
    lassign [lrange $order end-1 end] long long_mean
    puts [format "entry branches, corrected: %s" [join [lmap {gate mean} $means {format "%s %.3f ns" [$gate getName] $mean}] ", "]]
    if {$long_mean - $short_mean <= $branch_tolerance} break
    set chain [padding_chain $long]
    if {![llength $chain]} {
        puts [format "entry branches: %s has no padding left, %.3f ns over %s" [$long getName] \
            [expr {$long_mean - $short_mean}] [$short getName]]
        break
    }
    bypass_buffer [lindex $chain 0]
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
