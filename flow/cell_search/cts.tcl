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
detailed_placement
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

foreach inst $gates {
    set gate_net [[$inst findITerm GCLK] getNet]
    lassign [$inst getLocation] x y
    set beside [expr {$x + [[$inst getMaster] getWidth]}]
    insert_buffer -net [$gate_net getName] -buffer_cell $cts_root_buffer \
        -location [list [ord::dbu_to_microns $beside] [ord::dbu_to_microns $y]] \
        -buffer_name [string map {/ _} [$inst getName]]_root
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Die-wide target
# ----------------------------------------------------------------------------

# Every sink of the three synchronous clocks meets one target: a partition's
# registers at its pin's arrival plus its own mean latency, the top's at
# their tree's. The earlier side of each comparison is padded at its root.
proc partition_latency {file} {
    set source [open $file]
    set mean ""
    while {[gets $source line] >= 0} {
        if {[regexp {^clk_core\+clk_div2\+clk_div4\s+\S+\s+\d+\s+\S+\s+(\S+)} $line -> value]} {
            set mean $value
        }
    }
    close $source
    if {$mean eq ""} {
        error "no mean latency of the three clocks in $file"
    }
    return $mean
}

proc pin_arrival {name} {
    sta::worst_slack_cmd max
    set pin [get_pins $name]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk_core]} {
        error "no clk_core arrival at $name"
    }
    return [sta::time_sta_ui [lindex [dict get $times clk_core] 1]]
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
    set sinks {}
    set nets [list [[$gate findITerm GCLK] getNet]]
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
# padded to it and the other gates follow
set latest_gate [pad_gates $gates $target]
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
        set latest_gate [pad_gates $gates $target]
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
# Antenna diodes at the partitions
# ----------------------------------------------------------------------------

# The partition's abstract carries no antenna values: a diode goes beside
# each of its input pins and beside each gate that one of its outputs drives
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$iterm isInputSignal]} {
            set places [list [$iterm getBBox]]
        } else {
            set places {}
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [[$load getInst] getMaster] ne [$inst getMaster]} {
                    lappend places [$load getBBox]
                }
            }
        }
        foreach box $places {
            set diode [odb::dbInst_create $block $diode_master antenna_partition_$diodes]
            $diode setLocation [$box xMin] [$box yMin]
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            incr diodes
        }
    }
}
puts "antenna diodes at partition pins: $diodes"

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
