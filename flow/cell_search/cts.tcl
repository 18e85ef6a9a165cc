# ============================================================================
# cts.tcl - cell_search clock trees balanced die-wide
# ============================================================================

source [file join [file dirname [info script]] .. routing.tcl]

load_stage place
read_sdc_strict $project_dir/$sdc_file(func)
set_parasitics_model
set_stage_routing
set_level_dont_use

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Gate set at the centre of its registers
# ----------------------------------------------------------------------------

# The clk_core trunk runs from the port to five gate sets: the partitions'
# at their clk_core pins and the top's, which goes to the median position
# of the registers that it clocks. At the port, 1.9 mm from them, the trunk
# and the register tree each crossed that distance (8.3 ns of insertion).
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates $inst
    }
}
set xs {}
set ys {}
foreach inst $gates {
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
}
set centre_x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
set centre_y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
set row [[[lindex [$block getRows] 0] getSite] getHeight]
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    $inst setLocation [expr {$centre_x - [[$inst getMaster] getWidth] / 2}] [expr {$centre_y + $index * $row}]
    incr index
}
# The placer put the clk_adc mux in the logic band, between its port at the
# south edge and the trunk, so that the partitions' clk_adc pins were
# reached 4 mm round from the port (4.1 ns after the tree). Each clock mux
# goes beside its functional clock port; the wire from the trunk to its
# test input lengthens only the scan-shift branch, which is padded to the
# die-wide target below.
foreach {cell port} $clock_mux_ports {
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
        error "no clock mux $cell"
    }
    set box  [[$block findBTerm $port] getBBox]
    set die  [$block getDieArea]
    set step [expr {[ord::microns_to_dbu 10.0]}]
    set x [$box xCenter]
    set y [$box yCenter]
    if {$y - [$die yMin] < $step} {
        set y [expr {[$box yMax] + $step}]
    } elseif {[$die yMax] - $y < $step} {
        set y [expr {[$box yMin] - $step - [[$inst getMaster] getHeight]}]
    }
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
}

detailed_placement
foreach {cell port} $clock_mux_ports {
    set inst [$block findInst $cell]
    lassign [$inst getLocation] x y
    puts [format "clock mux %s at (%.1f, %.1f) beside %s" $cell [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $port]
    $inst setPlacementStatus FIRM
}
foreach inst $gates {
    lassign [$inst getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $centre_x) + abs($y - $centre_y)}]]
    if {$distance > $gate_set_reach} {
        error [format "clock gate %s %.1f um from its registers' median" [$inst getName] $distance]
    }
    puts [format "clock gate %s at (%.1f, %.1f), %.1f um from its registers' median" [$inst getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $distance]
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# As in the partition, clk_core passes the gates while the tree is built,
# so that the builder balances all three; rpt_clk goes with clk_div2
delete_generated_clock [get_clocks {rpt_clk clk_div2 clk_div4}]

clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -distance_between_buffers $cts_buffer_distance \
    -root_buf $cts_root_buffer -buf_list $cts_buffers -repair_clock_nets
set_propagated_clock [all_clocks]

# The builder's latency balancing takes the clock muxes' clk_adc and pclk
# trees for clk_core sinks: it put 37 delay buffers ahead of the top's
# gates and 5 at the trunk's root. Its delay buffers are removed, and each
# branch is padded below instead.
set delay_buffers {}
foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]] || [string match */delaybuf_* [$inst getName]]} {
        lappend delay_buffers [$inst getName]
    }
}
if {[llength $delay_buffers]} {
    remove_buffers {*}$delay_buffers
}
puts "tree builder's delay buffers removed: [llength $delay_buffers]"
remove_cloned_muxes

# The builder hung the clk_adc mux's test input on a branch that climbs to
# the logic band before it falls 2.7 mm to the mux at the south edge (2.8 ns
# at the mux, clk_adc registers 0.9 ns after the target in scan shift).
# The test input is fed from the trunk's root instead, through a driver
# beside the root and repeaters every cts_buffer_distance, and the
# buffers that fed only the mux are removed (remove_unloaded_buffers,
# flow/routing.tcl).
foreach {cell source} $clock_mux_test_sources {
    set root [$block findInst $source]
    if {$root eq "NULL"} {
        error "no trunk root $source for $cell"
    }
    set test_input [[$block findInst $cell] findITerm A1]
    set old_net [$test_input getNet]
    $test_input disconnect
    $test_input connect [[$root findITerm X] getNet]
    remove_unloaded_buffers $old_net
    set from [[$root findITerm X] getBBox]
    set to   [$test_input getBBox]
    set x0 [ord::dbu_to_microns [$from xCenter]]
    set y0 [ord::dbu_to_microns [$from yCenter]]
    set x1 [ord::dbu_to_microns [$to xCenter]]
    set y1 [ord::dbu_to_microns [$to yCenter]]
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set stages [expr {int(ceil($length / $cts_buffer_distance))}]
    # From the mux back to the root, each new buffer driving the one before
    set load $test_input
    for {set index [expr {$stages - 1}]} {$index >= 0} {incr index -1} {
        set fraction [expr {double($index) / $stages}]
        set name [string map {/ _} $cell]_test$index
        insert_buffer -buffer_cell $cts_root_buffer \
            -load_pins [list [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]] \
            -location [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]] \
            -buffer_name $name -net_name $name
        foreach iterm [[$load getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set load [[$iterm getInst] findITerm A]
            }
        }
    }
    puts [format "%s: test input from %s, %.0f um in %d stages" $cell $source $length $stages]
}

foreach inst $gates {
    set gate_net [[$inst findITerm GCLK] getNet]
    lassign [$inst getLocation] x y
    set beside [expr {$x + [[$inst getMaster] getWidth]}]
    insert_buffer -net [$gate_net getName] -buffer_cell $cts_root_buffer \
        -location [list [ord::dbu_to_microns $beside] [ord::dbu_to_microns $y]] \
        -buffer_name [string map {/ _} [$inst getName]]_root
}

# The tree builder left its pclk root driving 16 branches (signoff: fanout
# 16 at clkbuf_0_apb_clock against the kit's 8). A tree net over the limit
# is split into groups of neighbouring loads, each behind a buffer of its own.
proc split_tree_fanout {limit} {
    global cts_root_buffer
    set block [ord::get_db_block]
    set split 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        set loads {}
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] <= $limit} continue
        set loads [lsort -command {apply {{a b} {
            set ax [[$a getBBox] xCenter]
            set bx [[$b getBBox] xCenter]
            expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}
        }}} $loads]
        set groups [expr {([llength $loads] + $limit - 1) / $limit}]
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        for {set index 0} {$index < $groups} {incr index} {
            set group [lrange $loads [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
            set pins {}
            set x 0
            set y 0
            foreach iterm $group {
                lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set x [expr {$x + [[$iterm getBBox] xCenter]}]
                set y [expr {$y + [[$iterm getBBox] yCenter]}]
            }
            set n [llength $group]
            insert_buffer -buffer_cell $cts_root_buffer -load_pins $pins \
                -location [list [ord::dbu_to_microns [expr {$x / $n}]] [ord::dbu_to_microns [expr {$y / $n}]]] \
                -buffer_name [$inst getName]_split$index -net_name [$inst getName]_split$index
        }
        puts "[$inst getName]: [llength $loads] loads split into $groups groups"
        incr split
    }
    return $split
}
split_tree_fanout $cts_fanout_max
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Die-wide target
# ----------------------------------------------------------------------------

# Every sink of the three synchronous clocks meets one target: a partition's
# registers at its pin's arrival plus its own mean latency, the top's at
# their tree's. The earlier side of each comparison is padded at its root.
proc pin_arrival {name {clock clk_core}} {
    sta::worst_slack_cmd max
    set pin [get_pins $name]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock]} {
        error "no $clock arrival at $name"
    }
    return [sta::time_sta_ui [lindex [dict get $times $clock] 1]]
}

# A pad goes beside the pin, outside the macro: north of a partition's
# north pins, south of an SRAM's south pins
proc pad_pin {name index {offset 10.0}} {
    global pad_cell
    set box [[[ord::get_db_block] findITerm $name] getBBox]
    set x [ord::dbu_to_microns [$box xCenter]]
    set y [ord::dbu_to_microns [expr {$offset > 0 ? [$box yMax] : [$box yMin]}]]
    insert_buffer -buffer_cell $pad_cell -load_pins [list [get_pins $name]] \
        -location [list $x [expr {$y + $offset}]] \
        -buffer_name [string map {/ _} $name]_pad$index -net_name [string map {/ _} $name]_pad$index
    estimate_parasitics -placement
}

set inside [partition_latency $partition_clock_report]
set partition_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        lappend partition_pins [$inst getName]/clk_core
    }
}
set partition_pins [lsort $partition_pins]
foreach name $partition_pins {
    puts [format "tree built: %s %.3f ns" $name [pin_arrival $name]]
}
puts [format "tree built: top registers %.3f ns" [mean_clock_arrival clk_core]]

# Each partition pin gets a driver beside it: from a tree buffer in the
# band, the wire to the pin had a slew of 0.66 ns
foreach name $partition_pins {
    pad_pin $name driver
}

# Partition pins to the latest of them
set latest 0.0
foreach name $partition_pins {
    set latest [expr {max($latest, [pin_arrival $name])}]
}
foreach name $partition_pins {
    set added 0
    while {[pin_arrival $name] < $latest - 0.05} {
        if {$added >= $pad_cells_max} {
            error "$name: $added pads do not reach $latest ns"
        }
        pad_pin $name $added
        incr added
    }
    puts [format "%s: %d pads, %.3f ns against %.3f ns" $name $added [pin_arrival $name] $latest]
}

# The top's sinks and the partitions' inside them to one target
set partition_mean 0.0
foreach name $partition_pins {
    set partition_mean [expr {$partition_mean + [pin_arrival $name] / [llength $partition_pins]}]
}
set target [expr {$partition_mean + $inside}]

# Each gate's registers to the target, the gate padded at its output
proc gate_sinks {gate} {
    return [net_sinks [[$gate findITerm GCLK] getNet]]
}

# Clock pins below a net, through the tree's buffers and inverters
proc net_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $sinks
}

proc gate_mean {gate} {
    set sum 0.0
    set sinks [gate_sinks $gate]
    foreach name $sinks {
        set sum [expr {$sum + [pin_arrival $name]}]
    }
    return [expr {$sum / [llength $sinks]}]
}

proc pad_gates {gates target} {
    global pad_cell pad_cells_max
    set latest 0.0
    foreach inst $gates {
        set added 0
        while {[gate_mean $inst] < $target - 0.05} {
            if {$added >= $pad_cells_max} {
                error "[$inst getName]: $added pads do not reach $target ns"
            }
            set gate_net [[$inst findITerm GCLK] getNet]
            lassign [$inst getLocation] x y
            insert_buffer -net [$gate_net getName] -buffer_cell $pad_cell \
                -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] - 10.0}]] \
                -buffer_name [string map {/ _} [$inst getName]]_pad$::gate_pads
            incr ::gate_pads
            incr added
            estimate_parasitics -placement
        }
        set mean [gate_mean $inst]
        set latest [expr {max($latest, $mean)}]
        puts [format "%s: %d pads, registers at %.3f ns against %.3f ns" [$inst getName] $added $mean $target]
    }
    return $latest
}

proc partition_mean {pins} {
    set sum 0.0
    foreach name $pins {
        set sum [expr {$sum + [pin_arrival $name]}]
    }
    return [expr {$sum / [llength $pins]}]
}

set gate_pads 0

# Where a gate's own tree is later than the target, the partitions are
# padded to it and the other gates follow. The top's registers are padded
# to top_register_offset before the target.
set latest_gate [pad_gates $gates [expr {$target - $top_register_offset}]]
set added 0
while {$latest_gate > $target + 0.05} {
    if {$added >= $pad_cells_max} {
        error "partitions: $added pads do not reach $latest_gate ns"
    }
    foreach name $partition_pins {
        pad_pin $name top$added
    }
    incr added
    set partition_mean [partition_mean $partition_pins]
    set target [expr {$partition_mean + $inside}]
    if {$latest_gate <= $target + 0.05} {
        set latest_gate [pad_gates $gates [expr {$target - $top_register_offset}]]
    }
}
puts [format "die-wide target %.3f ns: partition pins %.3f ns plus %.3f ns inside, top registers %.3f ns" \
    $target $partition_mean $inside [mean_clock_arrival clk_core]]

# The builder gives the SRAMs a branch of their own, which arrived 0.74 ns
# ahead of the earliest register on the routed top (die-wide skew 1.236 ns),
# so each SRAM clock pin is padded to the target too
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    set name [$inst getName]/A_CLK
    set added 0
    while {[pin_arrival $name] < $target - 0.05} {
        if {$added >= $pad_cells_max} {
            error "$name: $added pads do not reach $target ns"
        }
        pad_pin $name $added -15.0
        incr added
    }
    puts [format "%s: %d pads, %.3f ns against %.3f ns" $name $added [pin_arrival $name] $target]
}

# ----------------------------------------------------------------------------
# Clock mux trees
# ----------------------------------------------------------------------------

# A clock pin's arrival as its registers see it: a partition's pin plus the
# partition's own mean latency of that clock
set inside_of(clk_adc) [partition_latency $partition_clock_report clk_adc]
proc effective_arrival {iterm clock inside} {
    global partition_master
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set arrival [pin_arrival $name $clock]
    if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
        set arrival [expr {$arrival + $inside}]
    }
    return $arrival
}

proc effective_mean {net clock inside} {
    set block [ord::get_db_block]
    set sum 0.0
    set count 0
    foreach name [net_sinks $net] {
        set sum [expr {$sum + [effective_arrival [$block findITerm $name] $clock $inside]}]
        incr count
    }
    if {!$count} {
        error "no clock pins below [$net getName]"
    }
    return [expr {$sum / $count}]
}

# Within the clk_adc tree, the top's registers (adc_start's synchronizer)
# were clocked 2.3 ns before the partitions' clk_adc registers that
# adc_start feeds (hold -0.340 ns in scan shift). Each branch at the mux's
# output is padded to the latest branch's registers.
proc balance_mux_branches {cell clock inside} {
    global pad_cell pad_cells_max
    set block [ord::get_db_block]
    set output [[[$block findInst $cell] findITerm X] getNet]
    set branches {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend branches $iterm
        }
    }
    set latest 0.0
    foreach iterm $branches {
        set latest [expr {max($latest, [branch_mean $iterm $clock $inside])}]
    }
    foreach iterm $branches {
        set inst [$iterm getInst]
        set added 0
        while {[branch_mean $iterm $clock $inside] < $latest - 0.05} {
            if {$added >= $pad_cells_max} {
                error "$cell: $added pads do not reach $latest ns"
            }
            set box [$iterm getBBox]
            set name [string map {/ _} [$inst getName]]_branch$added
            insert_buffer -buffer_cell $pad_cell \
                -load_pins [list [get_pins [$inst getName]/[[$iterm getMTerm] getName]]] \
                -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [expr {[$box yMin] - [ord::microns_to_dbu 10.0]}]]] \
                -buffer_name $name -net_name $name
            estimate_parasitics -placement
            incr added
        }
        puts [format "%s branch %s: %d pads, registers at %.3f ns against %.3f ns" $cell [$inst getName] \
            $added [branch_mean $iterm $clock $inside] $latest]
    }
}

proc branch_mean {iterm clock inside} {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        return [effective_mean [[$inst findITerm X] getNet] $clock $inside]
    }
    return [effective_arrival $iterm $clock $inside]
}

balance_mux_branches u_adc_clock_mux/u_cell clk_adc $inside_of(clk_adc)

# In scan shift the muxes pass clk_core from the trunk: the pclk registers
# came 2.2 ns and the clk_adc registers 1.2 ns before the synchronous trees
# (port skew 2.323 ns against 1.2). With the muxes switched to their test
# input here, clk_core's arrivals are those of the shift clock, and each
# mux's test input is padded until its registers reach the target.
set mux_cells {}
foreach {cell port} $clock_mux_ports {
    lappend mux_cells $cell
}
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]
unset_disable_timing -from A1 -to X [get_cells $mux_cells]
foreach {cell port} $clock_mux_ports {
    set inst [$block findInst $cell]
    set output [[$inst findITerm X] getNet]
    set inside [expr {$port eq "clk_adc" ? $inside_of(clk_adc) : 0.0}]
    set added 0
    while {[effective_mean $output clk_core $inside] < $target - 0.05} {
        if {$added >= $pad_cells_max} {
            error "$cell: $added shift pads do not reach $target ns"
        }
        lassign [$inst getLocation] x y
        set name [string map {/ _} $cell]_shift$added
        insert_buffer -buffer_cell $shift_pad_cell -load_pins [list [get_pins $cell/A1]] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr {$y + [ord::microns_to_dbu 10.0]}]]] \
            -buffer_name $name -net_name $name
        estimate_parasitics -placement
        incr added
    }
    puts [format "%s in scan shift: %d pads, registers at %.3f ns against %.3f ns" $cell $added \
        [effective_mean $output clk_core $inside] $target]
}
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_ports test_mode]
set_disable_timing -from A1 -to X [get_cells $mux_cells]

# ----------------------------------------------------------------------------
# Test mode net
# ----------------------------------------------------------------------------

# test_mode is constant in both modes' constraints, so no repair sees it:
# the routed top had slews of 4.3 ns (limit 2.51) at the clock muxes, the
# gates' test enables, the reset bridges and the partitions' test_mode
# pins, all on one port buffer. It is repaired here with its case lifted.
unset_case_analysis [get_ports test_mode]
repair_design -cap_margin $cap_margin -slew_margin $slew_margin
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Antenna diodes at the partitions and SRAMs
# ----------------------------------------------------------------------------

# Neither the partition's abstract nor an SRAM's LEF shows the wires and
# gates inside, so diodes go beside their inputs and the cells that their
# outputs drive (routing.tcl)
protect_macro_pins antenna_partition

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
foreach name $partition_pins {
    puts [format "%s %.3f ns" $name [pin_arrival $name]]
}
report_cts
report_design_area
write_db $build_dir/cts.odb
