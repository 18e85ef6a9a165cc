# ============================================================================
# routing.tcl - procedures of the stages from clock tree to final
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source $project_dir/flow/$level/routing_settings.tcl

# ----------------------------------------------------------------------------
# Layers and parasitics
# ----------------------------------------------------------------------------

# A level that names clock layers routes and estimates its clock nets there
proc set_stage_routing {} {
    global signal_layers clock_layers
    if {[info exists clock_layers]} {
        set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
        set_wire_rc -clock -layer [lindex $clock_layers 0]
    } else {
        set_routing_layers -signal [join $signal_layers -]
    }
}

# Global-route capacity kept free on each layer for the detailed router
proc set_route_adjustments {} {
    global layer_adjustments
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# Loads a stage at the given corners with a mode's SDC read again after the
# tree, so that port budgets count from the built tree's mean arrival
proc load_routed_stage {stage corners {mode func}} {
    global project_dir sdc_file
    load_stage $stage $corners
    set ::clock_tree_built 1
    read_sdc_strict $project_dir/$sdc_file($mode)
    set_parasitics_model
    set_stage_routing
    set_level_dont_use
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Cells that repair and the tree builder leave alone: the clock gates,
# which only the RTL places, and the platform's list
proc set_level_dont_use {} {
    set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

# A buffer at every port but the clocks, which the tree already buffers.
# buffer_ports skips inputs under case analysis, so those get theirs from
# insert_buffer.
proc buffer_ports_all {} {
    global port_buffer
    buffer_ports -inputs -outputs -buffer_cell $port_buffer
    foreach port [get_ports -filter "direction == input"] {
        set net [[ord::get_db_block] findNet [get_name $port]]
        if {$net eq "NULL"} {
            set bterm [[ord::get_db_block] findBTerm [get_name $port]]
            set net [$bterm getNet]
        }
        set loads [$net getITerms]
        if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] eq [[ord::get_db] findMaster $port_buffer]} continue
        if {[sta::is_clock_src [sta::get_port_pin_error port $port]]} continue
        set label [regsub -all {[^A-Za-z0-9_]} [get_name $port] _]
        insert_buffer -buffer_cell $port_buffer -net [$net getName] \
            -buffer_name input_$label -net_name ${label}_buffered
    }
}

# Diodes beside each input port's buffer: a wire of the top that reaches a
# port joins a gate inside, which the top's abstract of the partition cannot
# show; each diode is placed and joined to its net
proc protect_input_ports {} {
    global antenna_diode
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $antenna_diode]
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        set net [$bterm getNet]
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            set diode [odb::dbInst_create $block $master antenna_port_$count]
            lassign [$load getLocation] x y
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            [$diode findITerm A] connect $net
            incr count
            break
        }
    }
    puts "antenna diodes at input ports: $count"
}

# Diodes at the edges of macros. Neither an SRAM's LEF nor the abstract of
# a hardened block shows the wires and gates inside it, so check_antennas
# cannot judge a net that crosses such an edge: an SRAM's own wire takes up
# to 41% of the limit, and a block's driver may join its pin only on a
# higher metal than the wire that a gate outside sees. A diode goes beside
# each signal input of every SRAM and hardened block, and beside each cell
# input that one of their outputs drives, unless a diode of the same net
# already stands within diode_reach of it. The procedure is called again
# after every step that adds cells on such nets, and places only what is
# missing. Clock nets are left to the tree; the number of their pins is
# printed. Returns the number of diodes placed.
proc protect_macro_pins {prefix} {
    global antenna_diode diode_reach
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $antenna_diode]
    if {$master eq "NULL"} {
        error "no master $antenna_diode"
    }
    set reach [expr {round($diode_reach * [$block getDbUnitsPerMicron])}]

    # Places that need a diode, as net and pin box
    set places {}
    set clock_pins 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getSigType] eq "CLOCK"} {
                incr clock_pins
                continue
            }
            if {[$iterm isInputSignal]} {
                lappend places [list $net [$iterm getBBox]]
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set cell [[$load getInst] getMaster]
                    if {[$load isInputSignal] && ![$cell isBlock] && [$cell getName] ne $antenna_diode} {
                        lappend places [list $net [$load getBBox]]
                    }
                }
            }
        }
    }

    set count 0
    set index 0
    foreach place $places {
        lassign $place net box
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set covered 0
        foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            if {[[$other getMaster] getName] ne $antenna_diode} continue
            lassign [$other getLocation] dx dy
            if {abs($dx - $x) + abs($dy - $y) <= $reach} {
                set covered 1
                break
            }
        }
        if {$covered} continue
        while {[$block findInst ${prefix}_$index] ne "NULL"} {
            incr index
        }
        set name ${prefix}_$index
        set diode [odb::dbInst_create $block $master $name]
        $diode setLocation [$box xMin] [$box yMin]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr count
    }
    puts "antenna diodes at macro pins: $count placed for [llength $places] pins, $clock_pins clock pins left to the tree"
    return $count
}

# ----------------------------------------------------------------------------
# Clock muxes
# ----------------------------------------------------------------------------

# Every pin of a net except the driver's, onto another net
proc move_loads {net driver target} {
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $driver} continue
        $iterm disconnect
        $iterm connect $target
    }
}

# Buffers and inverters left driving nothing, up the tree from a net that
# has lost its loads; returns the first net up the tree that still has
# loads
proc remove_unloaded_buffers {net} {
    while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set driver [[lindex [$net getITerms] 0] getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
            error "[$net getName] left driven by [$driver getName] alone"
        }
        set input [[$driver findITerm A] getNet]
        puts "  buffer [$driver getName] drives nothing and is removed"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
    return $net
}

# The tree builder splits a clock mux's loads into a register tree and a
# macro tree and clones the mux for the second (clone_1_u_adc_clock_mux/u_cell).
# The clone escapes the SDC's disabled A1 arc, so clk_core reached the
# partitions' clk_adc pins in the functional mode, and the '/' in its flat
# name matched nothing in the SPEF. Its loads go back to the mux, and the
# tree buffers that fed only the clone are removed. Returns the nets whose
# loads changed.
proc remove_cloned_muxes {} {
    set block [ord::get_db_block]
    set touched {}
    foreach inst [$block getInsts] {
        if {![regexp {^clone_\d+_(.+)$} [$inst getName]]} continue
        set original [$block findInst [regsub {^clone_\d+_} [$inst getName] ""]]
        if {$original eq "NULL" || [$original getMaster] ne [$inst getMaster]} {
            error "no original of [$inst getName]"
        }
        set target [[$original findITerm X] getNet]
        set clone_net [[$inst findITerm X] getNet]
        move_loads $clone_net $inst $target
        lappend touched $target
        set feeds {}
        foreach pin {A0 A1} {
            lappend feeds [[$inst findITerm $pin] getNet]
        }
        puts "clock mux clone [$inst getName] removed, its loads on [$target getName]"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $clone_net

        foreach net $feeds {
            lappend touched [remove_unloaded_buffers $net]
        }
    }
    return [lsort -unique $touched]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Clock arrival at every register and macro clock pin, midway between early
# and late, the way the port budgets count it; one line a clock and corner,
# and one for the balanced clocks together
proc report_clock_arrivals {file {group {}}} {
    set all [::clock_arrival::latencies {}]
    set out [open $file w]
    puts $out [format "%-28s %-6s %6s %9s %9s %9s %9s" clock corner sinks min_ns mean_ns max_ns spread_ns]
    set group_times [dict create]
    foreach clock [lsort [dict keys $all]] {
        set times [dict create]
        dict for {pin corners} [dict get $all $clock] {
            dict for {corner time} $corners {
                dict lappend times $corner [sta::time_sta_ui $time]
                if {$clock in $group} {
                    dict lappend group_times $corner [sta::time_sta_ui $time]
                }
            }
        }
        dict for {corner values} $times {
            puts $out [arrival_line $clock $corner $values]
        }
    }
    dict for {corner values} $group_times {
        puts $out [arrival_line [join $group +] $corner $values]
    }
    close $out
}

proc arrival_line {clock corner values} {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [format "%-28s %-6s %6d %9.3f %9.3f %9.3f %9.3f" $clock $corner \
        [llength $values] $low $mean $high [expr {$high - $low}]]
}

# Worst and total negative slack of every clock for setup (max) or hold
# (min), written to a file
proc report_clock_slack_of {file side} {
    set out [open $file w]
    puts $out [format "%-10s %10s %10s %8s" clock worst_ns total_ns failing]
    set names {}
    foreach clock [all_clocks] {
        lappend names [get_name $clock]
    }
    foreach clock [lsort $names] {
        set worst 1e9
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -to [get_clocks $clock] -path_delay $side \
                          -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
            set slack [get_property $path slack]
            if {$slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        if {$worst == 1e9} {
            puts $out [format "%-10s %10s %10s %8s" $clock - - 0]
        } else {
            puts $out [format "%-10s %10.3f %10.3f %8d" $clock $worst $total $failing]
        }
    }
    close $out
}

proc print_file {file} {
    set channel [open $file]
    puts [read $channel]
    close $channel
}

# Setup and hold of every clock, electrical misses and the worst paths of a
# stage, each into build_dir/STAGE_*.txt and the log
proc report_stage {stage} {
    global build_dir balanced_clocks
    report_clock_arrivals $build_dir/${stage}_clock_arrivals.txt $balanced_clocks
    report_clock_slack_of $build_dir/${stage}_setup.txt max
    report_clock_slack_of $build_dir/${stage}_hold.txt min
    foreach part {clock_arrivals setup hold} {
        puts "$stage $part"
        print_file $build_dir/${stage}_$part.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
        -digits 3 > $build_dir/${stage}_paths.txt
    report_checks -path_delay min -group_path_count 5 -digits 3 >> $build_dir/${stage}_paths.txt
    report_design_area
}
