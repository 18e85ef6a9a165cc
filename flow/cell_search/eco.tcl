# ============================================================================
# eco.tcl - cell_search repair on the routed database
# ============================================================================
#
# Routed wires load the top's long nets more than global routes estimate:
# on the first routed top sign-off found 34 slew and 6 capacitance misses
# (up to 4.3 ns against 2.51, 766 fF against 600) that repair at global
# route had not seen, and on the second the SRAMs' data pins missed hold by
# up to 0.181 ns at the fast corner (40 endpoints), their clock pins now
# padded to the die-wide target. Each session repairs one corner against
# the routed database's own extracted parasitics (make cell_search-eco
# writes them first): FLOW_SOURCE is the stage it starts from, FLOW_TARGET
# the one it writes. Only the nets whose pins changed are routed again.

source [file join [file dirname [info script]] .. routing.tcl]
source [file join [file dirname [info script]] .. extracted.tcl]

set corner $::env(FLOW_CORNER)
set source $::env(FLOW_SOURCE)
set target $::env(FLOW_TARGET)
# The functional mode, or scan shift for its hold alone (FLOW_MODE=shift)
set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
load_stage $source $corner
set block [ord::get_db_block]

# The tree builder's clones of the clock muxes (flow/routing.tcl); the tree
# script removes them, so a database built since holds none
set touched [remove_cloned_muxes]

# ----------------------------------------------------------------------------
# Repair against the extracted wires
# ----------------------------------------------------------------------------

# The routed database's own extraction, from a session of its own: an
# extraction in this session reorders the routed wires, and the detailed
# router then stopped on them (DRT-1010, non-orthogonal wires on nets that
# the ECO had not touched). The SDC is read after it (flow/extracted.tcl).
read_extraction_and_constraints $build_dir/eco_spef_$source/${design_name}_$corner.spef $mode

# Slew and load misses by the timer's counts; fanout from its report, since
# sta::max_fanout_violation_count stopped with signal 11 on this database
proc electrical_misses {} {
    global build_dir
    set count 0
    foreach kind {slew capacitance} {
        set number [sta::max_${kind}_violation_count]
        puts "max $kind misses: $number"
        incr count $number
    }
    set report $build_dir/eco_fanout.rpt
    report_check_types -max_fanout -violators > $report
    set number 0
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[string match *VIOLATED* $line]} {
            incr number
        }
    }
    close $channel
    puts "max fanout misses: $number"
    return [expr {$count + $number}]
}

# Instances as routed: new and changed ones are found against this
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Scan paths get their hold repair in the functional mode, with scan_en
# free, as in the repair stage
if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
}
# Sign-off times the slow corner on 1.12 times the extracted capacitance
# and the fast corner on 0.88 times it, so its misses start below this
# session's limits: the first two-corner ECO left 4 load and 10 slew
# misses and one hold miss of 0.012 ns there. The ECO's margins add that
# to the settings' margins.
set slew_margin_eco [expr {$eco_slew_margin + 15}]
set cap_margin_eco  [expr {$eco_cap_margin + 15}]
set hold_margin_eco [expr {$eco_hold_margin + 0.05}]
set slew_buffer sg13g2_buf_4

# Pins at or over the share of their limit that the margin leaves, from
# the timer's list of pins by slack; returns {name limit value} for each.
# The list must reach past the largest slack that can count, so it is
# asked for whole and its length checked.
proc near_limit_pins {kind margin} {
    global build_dir target
    set count 200000
    set report $build_dir/${target}_${kind}_near.rpt
    report_check_types -max_$kind -max_count $count > $report
    set pins {}
    set seen [dict create]
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-?[\d.]+} $line -> name limit value]} continue
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        if {$value >= $limit * (1.0 - $margin / 100.0)} {
            lappend pins [list $name $limit $value]
        }
    }
    close $channel
    if {![dict size $seen]} {
        error "no $kind check read from $report"
    }
    if {[dict size $seen] >= $count} {
        error "the $kind list stops at $count pins, so pins near their limit may be left out"
    }
    puts "max $kind: [llength $pins] of [dict size $seen] pins within ${margin}% of their limit"
    return $pins
}

# A buffer or inverter size four times stronger, up to 16, or nothing
proc stronger_size {master} {
    if {![regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind size] || $size >= 16} {
        return ""
    }
    return sg13g2_${kind}_[expr {min(16, $size * 4)}]
}

# A driver that has no stronger size, a flip-flop or a gate, gets a buffer
# beside it that takes its whole net: on the third pass the Q of
# u_search_control/ctl_cp_position[9] (sg13g2_sdfrbpq_2) drove
# coarse_index[5] to the partitions at 899.9 fF against 600, with slews of
# up to 3.55 ns against 2.507 at its far pins, and neither the sizing below
# nor repair_design changed it. A net is buffered once; a block's output
# and a buffer or inverter of the largest size are left.
set net_buffer sg13g2_buf_8
set buffered_nets [dict create]
proc net_buffer_edit {driver reason} {
    global edits buffered_nets
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(buf|inv)_} $master]} return
    set net [$driver getNet]
    if {$net eq "NULL" || [dict exists $buffered_nets [$net getName]]} return
    dict set buffered_nets [$net getName] 1
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    puts "[$net getName]: buffer behind [$inst getName] ($master) for $reason"
    lappend edits [list net_buffer [$net getName] $x $y]
}

# Loads near their limit on a buffer or inverter: the driver is sized up.
# repair_design judges its own fix on global-route estimates, and on the
# second routed top place10467 (sg13g2_buf_2) kept 0.71 pF against 0.60
# through an ECO round; place10454 (sg13g2_buf_2) and
# u_energy_accumulator/_4163_ (sg13g2_inv_1), at 0.57 and 0.28 pF against
# 0.60 and 0.30 here, missed at sign-off's 1.12 times the capacitance, so
# every load within the margin counts, not only those over the limit.
# The edits are planned here, on the routed database's extraction, and
# made once the incremental global route has started: {resize INST MASTER}
# and {buffer PIN X Y}.
# A scan shift session repairs hold alone
set edits {}
set electrical_session [expr {$mode eq "func"}]
foreach entry [expr {$electrical_session ? [near_limit_pins capacitance $cap_margin_eco] : {}}] {
    lassign $entry name limit load
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set inst [$iterm getInst]
    set bigger [stronger_size [[$inst getMaster] getName]]
    if {$bigger eq ""} {
        net_buffer_edit $iterm "its load of $load pF against $limit"
        continue
    }
    puts "[$inst getName]: [[$inst getMaster] getName] to $bigger for its load of $load pF against $limit"
    lappend edits [list resize [$inst getName] $bigger]
}

# Macro inputs near their slew limit: the data pins of the SRAMs
# (A_DIN[57] of g_bank[2] at 0.61 ns against 0.595 on the second routed
# top, 0.678 at sign-off) are driven by sg13g2_o21ai_1, which the kit has
# in no stronger size, so repair_design leaves them. A buffer beside the
# driver takes the macro pin's wire; a buffer or inverter driver is sized
# up instead.
foreach entry [expr {$electrical_session ? [near_limit_pins slew $slew_margin_eco] : {}}] {
    lassign $entry name limit slew
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm eq "NULL" || [$iterm getIoType] ne "INPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver NULL
    foreach other [$net getITerms] {
        if {[$other getIoType] eq "OUTPUT"} {
            set driver $other
        }
    }
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    set bigger [stronger_size $master]
    if {$bigger ne ""} {
        puts "[$inst getName]: $master to $bigger for $name at $slew ns against $limit"
        lappend edits [list resize [$inst getName] $bigger]
        continue
    }
    # Away from the macros, the whole net behind a driver with no stronger size
    if {![[[$iterm getInst] getMaster] isBlock]} {
        net_buffer_edit $driver "$name at $slew ns against $limit"
        continue
    }
    if {[regexp {^sg13g2_(buf|inv)_} $master]} continue
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    puts "$name: $slew_buffer behind [$inst getName] ($master) for $slew ns against $limit"
    lappend edits [list buffer $name $x $y]
}

# The die-wide clock target again on the extracted routes, in the slow
# session only. The tree balances on placement estimates: on the third
# pass the partitions' clock pins were within 0.065 ns of each other at
# the tree and 0.41 ns apart once routed (u_channel2 4.350 ns, u_channel3
# 4.763 ns at the slow corner), the top's registers came 0.2 to 0.3 ns
# before the target and SRAM g_bank[1]'s clock 0.36 ns after it, so that
# with each partition's own spread of 0.422 ns the die-wide skew came to
# 0.902 ns against 0.7. Each group of sinks is padded to the latest
# group's mean: a partition at its clock pin (its registers counted with
# the partition's own mean latency), the top's registers at their gate's
# output, which moves everything behind that gate. An SRAM clock pin then
# gains or loses pads of its own, since each SRAM has its own branch.
# Pads are pad_cell, counted at the median delay of the tree's pads.
set top_clock_gates {
    clk_core u_clock_divider/u_core_gate/u_cell
    clk_div2 u_clock_divider/u_div2_gate/u_cell
    clk_div4 u_clock_divider/u_div4_gate/u_cell
}
set clock_edits {}
set removed_pad_nets {}

proc mean_of {values} {
    return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

# Pads beside an SRAM clock pin, nearest the pin first
proc sram_clock_pads {iterm} {
    global pad_cell
    set pads {}
    set net [$iterm getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] getName] ne $pad_cell
            || ![string match *_A_CLK_pad* [$driver getName]]} {
            return $pads
        }
        lappend pads $driver
        set net [[$driver findITerm A] getNet]
    }
}

if {$corner eq "slow" && $mode eq "func"} {
    set inside [partition_latency $partition_clock_report]
    sta::worst_slack_cmd max
    set pad_delays {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $pad_cell || ![regexp {_pad\d+$} [$inst getName]]} continue
        set input  [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/A] vertices] 0] rise]
        set output [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/X] vertices] 0] rise]
        foreach clock [dict keys $input] {
            if {[dict exists $output $clock]} {
                lappend pad_delays [sta::time_sta_ui [expr {[lindex [dict get $output $clock] 1] - [lindex [dict get $input $clock] 1]}]]
                break
            }
        }
    }
    if {![llength $pad_delays]} {
        error "no pad of the clock tree to count a pad's delay from"
    }
    set pad_delay [lindex [lsort -real $pad_delays] [expr {[llength $pad_delays] / 2}]]
    puts [format "clock pads: %d in the tree, median delay %.3f ns" [llength $pad_delays] $pad_delay]

    # Sinks by group: each partition, the top's registers behind each gate;
    # the SRAM pins apart
    set groups [dict create]
    set srams {}
    set all [::clock_arrival::latencies {}]
    foreach clock $balanced_clocks {
        if {![dict exists $all $clock]} {
            error "no sink of $clock"
        }
        if {![dict exists $top_clock_gates $clock]} {
            error "no top gate named for $clock"
        }
        dict for {pin corners} [dict get $all $clock] {
            set name [sta::get_full_name $pin]
            set time [sta::time_sta_ui [lindex $corners 1]]
            set iterm [sta::sta_to_db_pin $pin]
            set master [[$iterm getInst] getMaster]
            if {[$master getName] eq $partition_master} {
                dict lappend groups partition:$name [expr {$time + $inside}]
                set partition_iterm($name) $iterm
            } elseif {[$master getName] in $sram_masters} {
                lappend srams [list $name $iterm $clock $time]
            } else {
                dict lappend groups gate:$clock $time
            }
        }
    }
    set clock_target 0.0
    dict for {group times} $groups {
        set clock_target [expr {max($clock_target, [mean_of $times])}]
    }
    set gate_pads [dict create]
    dict for {group times} $groups {
        set mean [mean_of $times]
        set count [expr {int(round(($clock_target - $mean) / $pad_delay))}]
        lassign [split $group :] kind name
        puts [format "clock group %s: %d sinks, mean %.3f ns against %.3f ns, %d pads of %.3f ns" \
            $name [llength $times] $mean $clock_target $count $pad_delay]
        if {!$count} continue
        if {$kind eq "partition"} {
            set box [$partition_iterm($name) getBBox]
            lappend clock_edits [list pin_pad $name $count [ord::dbu_to_microns [$box xCenter]] \
                [expr {[ord::dbu_to_microns [$box yMax]] + 10.0}]]
        } else {
            set gate [$block findInst [dict get $top_clock_gates $name]]
            if {$gate eq "NULL"} {
                error "no gate [dict get $top_clock_gates $name]"
            }
            dict set gate_pads $name $count
            lassign [$gate getLocation] x y
            lappend clock_edits [list gate_pad [$gate getName] $count [ord::dbu_to_microns $x] \
                [expr {[ord::dbu_to_microns $y] - 10.0}]]
        }
    }
    foreach entry $srams {
        lassign $entry name iterm clock time
        set shifted [expr {$time + $pad_delay * ([dict exists $gate_pads $clock] ? [dict get $gate_pads $clock] : 0)}]
        set count [expr {int(round(($clock_target - $shifted) / $pad_delay))}]
        set pads [sram_clock_pads $iterm]
        if {$count < -[llength $pads]} {
            set count [expr {-[llength $pads]}]
        }
        puts [format "clock pin %s: %.3f ns after the gate's pads against %.3f ns, %d pads (%d on its branch)" \
            $name $shifted $clock_target $count [llength $pads]]
        if {$count > 0} {
            set box [$iterm getBBox]
            lappend clock_edits [list pin_pad $name $count [ord::dbu_to_microns [$box xCenter]] \
                [expr {[ord::dbu_to_microns [$box yMin]] - 15.0}]]
        } elseif {$count < 0} {
            lappend clock_edits [list pad_remove $iterm [lrange $pads 0 [expr {-$count - 1}]]]
        }
    }
}

# Clock pins, in the slow session only. Sign-off holds every register,
# SRAM and partition clock pin to 150 ps at the typical corner. On release
# 1.1.1's routed top the tree's leaf clknet_1_1__leaf_adc_clock_regs
# (sg13g2_buf_16) drove five synchronizer flops within 250 um of it and the
# two flops of u_adc_start_sync/u_search_capture 410 and 680 um east, where
# the placer had drawn them to their data; the farther clock pin read
# 150.31 ps at the typical corner and 199.3 ps at the slow one. The slow
# corner's slew was 1.29 to 1.37 times the typical one at the three worst
# clock pins there, so clock_sink_slew at the slow corner stands for about
# 140 ps at the typical. A pin over it, and each other pin of its net that
# lies nearer to it than to the net's driver, get a buffer of their own at
# their centre, which takes the long wire off the leaf's far end.
set clock_sink_slew    0.180
set clock_split_buffer sg13g2_buf_8

# The timer's pin of a database pin
proc timer_pin {iterm} {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] != 1} {
        error "no timer pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $pin
}

# Clock pins of registers, SRAMs and partitions over a slew, worst first:
# {pin slew} for each, pin the timer's
proc clock_sinks_over {limit} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^sg13g2_(buf|inv|dlygate|mux|antenna|lgcp|slgcp)} [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$iterm getIoType] ne "INPUT"} continue
            set pin [timer_pin $iterm]
            set slew [get_property $pin slew_max]
            if {$slew > $limit} {
                lappend pins [list $pin $slew]
            }
        }
    }
    return [lsort -real -decreasing -index 1 $pins]
}

proc manhattan {a b} {
    return [expr {abs([$a xCenter] - [$b xCenter]) + abs([$a yCenter] - [$b yCenter])}]
}

if {$corner eq "slow" && $mode eq "func"} {
    sta::worst_slack_cmd max
    set over [clock_sinks_over $clock_sink_slew]
    puts "clock pins over $clock_sink_slew ns at the slow corner: [llength $over]"
    set split_nets [dict create]
    foreach entry $over {
        lassign $entry pin slew
        puts [format "clock pin %s: %.4f ns" [get_full_name $pin] $slew]
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend split_nets [[$iterm getNet] getName] $iterm
    }
    dict for {net_name far} $split_nets {
        set net [$block findNet $net_name]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            error "clock net $net_name has no driver to split from"
        }
        set driver_box [$driver getBBox]
        set taken {}
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set box [$iterm getBBox]
            set nearest [tcl::mathfunc::min {*}[lmap pin $far {manhattan $box [$pin getBBox]}]]
            if {$nearest < [manhattan $box $driver_box]} {
                lappend taken [timer_pin $iterm]
                set sum_x [expr {$sum_x + [$box xCenter]}]
                set sum_y [expr {$sum_y + [$box yCenter]}]
            }
        }
        set x [ord::dbu_to_microns [expr {round($sum_x / [llength $taken])}]]
        set y [ord::dbu_to_microns [expr {round($sum_y / [llength $taken])}]]
        puts [format "clock net %s: %s at (%.1f, %.1f) takes %s" $net_name $clock_split_buffer $x $y \
            [join [lmap pin $taken {get_full_name $pin}] {, }]]
        lappend clock_edits [list clock_split $net_name $taken $x $y]
    }
}

# Setup, in the slow session only. On the third pass the routed top missed
# setup by 0.789 ns at the slow corner (34 endpoints of clk_div2): SRAM
# outputs through detoured wires of up to 2.1 ns behind a sg13g2_buf_2, a
# stage that the load and slew margins above do not reach. The margin
# covers sign-off's 1.12 times the extracted capacitance, which took
# 0.17 ns off the second pass's worst slack
set eco_setup_margin 0.2
set setup_corner [expr {$corner eq "slow" && $mode eq "func"}]

set misses [electrical_misses]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "worst hold slack %.3f ns at the %s corner" $hold $corner]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "worst setup slack %.3f ns at the %s corner" $setup $corner]
if {!$misses && $hold >= 0 && (!$setup_corner || $setup >= $eco_setup_margin)
    && ![llength $touched] && ![llength $edits] && ![llength $clock_edits]} {
    puts "no miss on the extracted routes: the routed database is taken as it is"
    write_db $build_dir/$target.odb
    exit
}

remove_fillers
set_route_adjustments
global_route -start_incremental

# The repair commands size the nets that they make on wire-load models
# (EST-0027). With an estimate mode set (estimate_parasitics -global_routing
# or -placement, the extraction read again after it), the first
# insert_buffer after a replace_cell stopped with EST-0104 (inconsistent
# parasitics state), so the session keeps the extraction alone and judges
# its result on its own extraction after the reroute.

# The planned edits; a driver named twice is sized once
set resized [dict create]
set slew_buffers 0
set net_buffers 0
set clock_pads 0
set removed_pads 0
set clock_splits 0
foreach edit $edits {
    switch [lindex $edit 0] {
        resize {
            lassign $edit - name master
            if {[dict exists $resized $name]} continue
            dict set resized $name 1
            replace_cell $name $master
        }
        buffer {
            lassign $edit - name x y
            incr slew_buffers
            insert_buffer -buffer_cell $slew_buffer -load_pins [get_pins $name] -location [list $x $y] \
                -buffer_name eco_${target}_slew_$slew_buffers -net_name eco_${target}_slew_net_$slew_buffers
        }
        net_buffer {
            lassign $edit - name x y
            incr net_buffers
            insert_buffer -buffer_cell $net_buffer -net $name -location [list $x $y] \
                -buffer_name eco_${target}_net_$net_buffers -net_name eco_${target}_net_net_$net_buffers
        }
    }
}
# The clock edits: pads at a pin or at a gate's output, and pads taken off
# an SRAM's branch, whose nets are routed again
foreach edit $clock_edits {
    switch [lindex $edit 0] {
        pin_pad {
            lassign $edit - name count x y
            for {set index 0} {$index < $count} {incr index} {
                incr clock_pads
                insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $name] -location [list $x $y] \
                    -buffer_name eco_${target}_clock_pad_$clock_pads -net_name eco_${target}_clock_pad_net_$clock_pads
            }
        }
        gate_pad {
            lassign $edit - gate count x y
            for {set index 0} {$index < $count} {incr index} {
                incr clock_pads
                set gate_net [[[$block findInst $gate] findITerm GCLK] getNet]
                insert_buffer -net [$gate_net getName] -buffer_cell $pad_cell -location [list $x $y] \
                    -buffer_name eco_${target}_clock_pad_$clock_pads
            }
        }
        clock_split {
            lassign $edit - net_name pins x y
            incr clock_splits
            insert_buffer -buffer_cell $clock_split_buffer -load_pins $pins -location [list $x $y] \
                -buffer_name eco_${target}_clock_split_$clock_splits -net_name eco_${target}_clock_split_net_$clock_splits
            # Each pin is now on the new net, whose name the command
            # prefixes and numbers, and that net is a clock net
            set new_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
            foreach pin $pins {
                if {[[sta::sta_to_db_pin $pin] getNet] ne $new_net || [$new_net getName] eq $net_name} {
                    error "the split of $net_name left [get_full_name $pin] on [[[sta::sta_to_db_pin $pin] getNet] getName]"
                }
            }
            $new_net setSigType CLOCK
            puts "clock net $net_name: [llength $pins] pins on [$new_net getName]"
        }
        pad_remove {
            lassign $edit - iterm pads
            foreach pad $pads {
                set output [[$pad findITerm X] getNet]
                move_loads $output $pad [[$pad findITerm A] getNet]
                odb::dbInst_destroy $pad
                odb::dbNet_destroy $output
                incr removed_pads
            }
            lappend removed_pad_nets [$iterm getNet]
        }
    }
}
puts "ECO: [dict size $resized] drivers sized up, $slew_buffers buffers ahead of macro pins, $net_buffers behind drivers, $clock_pads clock pads, $removed_pads clock pads removed, $clock_splits clock nets split"
repair_design -slew_margin $slew_margin_eco -cap_margin $cap_margin_eco
# The timer's graph is rebuilt before the timing repair: on the top of
# the 128-offset partition its incremental update after these edits
# stopped on an index past the end of a delay vector (signal 6). A full
# network_changed drops the constraints as well, after which every slack
# read infinite, so the rebuild keeps them and is checked.
sta::network_changed_non_sdc
proc require_constrained {} {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {$slack > 1e6} {
        error "no constrained path left in the timer (worst setup slack $slack ns)"
    }
    return $slack
}
puts [format "worst setup slack %.3f ns after the edits" [require_constrained]]
if {$setup_corner} {
    repair_timing -setup -setup_margin $eco_setup_margin
}
repair_timing -hold -hold_margin $hold_margin_eco
protect_macro_pins antenna_eco_${target}

# Only new and resized cells move in legalization
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets on a new, resized or moved cell lose their wires and are routed again
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend touched $net
        }
    }
}
# A removed pad's two nets are now one, routed again
foreach net $removed_pad_nets {
    lappend touched $net
}
set touched [lsort -unique $touched]
puts "ECO: $changed new or changed cells, [llength $touched] nets routed again"
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
connect_supplies
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

set route_arguments [list -output_drc $build_dir/${target}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1]
detailed_route {*}$route_arguments

# Diodes where the rerouted wires break the antenna rule, as in the
# detailed routing stage; the first ECO round left two nets over (310 and
# 268 against 200)
set round 1
while {[check_antennas -report_file $build_dir/${target}_antennas_$round.txt] && $round <= $antenna_rounds} {
    repair_antennas $antenna_diode -ratio_margin 10
    connect_supplies
    detailed_route {*}$route_arguments
    incr round
}
if {[check_antennas -report_file $build_dir/${target}_antennas.txt]} {
    puts "antenna violations left after the ECO: $build_dir/${target}_antennas.txt"
}
if {![design_is_routed]} {
    error "the ECO left unrouted nets"
}

filler_placement $fill_cells
check_placement -verbose
connect_supplies
require_supplies_connected

report_design_area
write_db $build_dir/$target.odb

# What is left, on the new routes, once the database is written, at
# sign-off's capacitance for the corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
adjust_rc -cc_factor $scale -gndc_factor $scale
# The timer sees the extraction once it is read back as SPEF
write_spef $build_dir/${target}_check.spef
read_spef $build_dir/${target}_check.spef
require_constrained
electrical_misses
puts [format "worst hold slack %.3f ns at the %s corner" [sta::time_sta_ui [sta::worst_slack_cmd min]] $corner]
if {$corner eq "slow" && $mode eq "func"} {
    set over [clock_sinks_over $clock_sink_slew]
    puts -nonewline "clock pins over $clock_sink_slew ns at the slow corner after the ECO: [llength $over]"
    if {[llength $over]} {
        lassign [lindex $over 0] pin slew
        puts -nonewline [format ", worst %s at %.4f ns" [get_full_name $pin] $slew]
    }
    puts ""
}
if {$corner eq "slow"} {
    set all [::clock_arrival::latencies {}]
    foreach clock $balanced_clocks {
        set times {}
        dict for {pin corners} [dict get $all $clock] {
            lappend times [sta::time_sta_ui [lindex $corners 1]]
        }
        puts [format "%s after the ECO: %d sinks at the top level, %.3f to %.3f ns" $clock [llength $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
}
