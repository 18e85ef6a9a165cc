# ============================================================================
# eco_balance.tcl - last routed-top rounds: clock pins and scan inputs
# ============================================================================
#
# Two sessions on the routed top, each after the electrical and hold ECO
# (eco.tcl), whose rerouting moves the clock trunks. The slow session pads
# the partitions' clk_core pins to the latest of them: on release 1.0.1 the
# ECO had balanced them within 0.03 ns on the fill stage's routes, and its
# own rerouting left them 1.791, 1.956, 1.927 and 1.866 ns after the port
# (0.165 ns apart), which set the die-wide derated skew at 0.766 ns. The
# fast session in scan shift repairs hold from the scan inputs with the
# margin that flat timing needs (scan_input_hold_gap below).

source [file join [file dirname [info script]] .. routing.tcl]
source [file join [file dirname [info script]] .. extracted.tcl]

set corner $::env(FLOW_CORNER)
set source $::env(FLOW_SOURCE)
set target $::env(FLOW_TARGET)
set mode   [expr {$corner eq "slow" ? "func" : "shift"}]
load_stage $source $corner
set block [ord::get_db_block]

# The source database's own extraction, from a session of its own, and the
# SDC after it (flow/extracted.tcl)
read_extraction_and_constraints $build_dir/eco_spef_$source/${design_name}_$corner.spef $mode
sta::worst_slack_cmd max

# Mean of the early and late arrival of the rising clock edge at a pin
proc pin_arrival {name} {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise]
    if {[dict size $arrivals] != 1} {
        error "[dict size $arrivals] clocks at $name"
    }
    set corners [lindex [dict values $arrivals] 0]
    return [sta::time_sta_ui [lindex $corners 1]]
}

set partition_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        lappend partition_pins [$inst getName]/clk_core
    }
}
if {[llength $partition_pins] != 4} {
    error "[llength $partition_pins] partition clock pins, not 4"
}

# Instances as routed: new and changed ones are found against this
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------

# Pads of pad_cell, counted at the median delay of the pads already in
# the tree (0.096 ns on release 1.0.1, 0.098 to 0.104 ns at partition pins)
set pads_planned {}
if {$corner eq "slow"} {
    set pad_delays {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $pad_cell || ![regexp {_pad_?\d+$} [$inst getName]]} continue
        lappend pad_delays [expr {[pin_arrival [$inst getName]/X] - [pin_arrival [$inst getName]/A]}]
    }
    if {![llength $pad_delays]} {
        error "no pad of the clock tree to count a pad's delay from"
    }
    set pad_delay [lindex [lsort -real $pad_delays] [expr {[llength $pad_delays] / 2}]]
    puts [format "clock pads: %d in the tree, median delay %.3f ns" [llength $pad_delays] $pad_delay]

    set arrivals [dict create]
    foreach pin $partition_pins {
        dict set arrivals $pin [pin_arrival $pin]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    dict for {pin time} $arrivals {
        set count [expr {int(round(($latest - $time) / $pad_delay))}]
        puts [format "partition pin %s: %.3f ns against %.3f ns, %d pads" $pin $time $latest $count]
        if {$count} {
            lappend pads_planned [list $pin $count]
        }
    }
}

# ----------------------------------------------------------------------------
# Scan inputs
# ----------------------------------------------------------------------------

# The SDC takes each scan input's minimum delay at the test clock's
# register nearest the mean arrival. At the top alone that is a top
# register; in flat timing, where the partitions' registers weigh in, it
# is a partition register that the fast corner clocks 0.262 ns earlier
# (1.840 against 2.102 ns on release 1.0.1), and flat timing missed hold
# by 0.026 ns from scan_in[1] to u_cp_combiner/capture_real[1]. This
# session therefore moves the scan inputs' minimum delay that much
# earlier, with room to spare, before it repairs hold.
set scan_input_hold_gap 0.35
if {$corner eq "fast"} {
    set scan_inputs [get_ports scan_in*]
    if {![llength $scan_inputs]} {
        error "no scan input port"
    }
    set_input_delay {*}[at_mean_arrival test_clk] -min [expr {-$scan_input_hold_gap}] $scan_inputs
    puts [format "worst hold slack %.3f ns at the fast corner in scan shift, scan inputs %.2f ns early" \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] $scan_input_hold_gap]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

remove_fillers
set_route_adjustments
global_route -start_incremental

set clock_pads 0
foreach entry $pads_planned {
    lassign $entry pin count
    set box [[sta::sta_to_db_pin [get_pins $pin]] getBBox]
    set x [ord::dbu_to_microns [$box xCenter]]
    set y [expr {[ord::dbu_to_microns [$box yMax]] + 10.0}]
    for {set index 0} {$index < $count} {incr index} {
        incr clock_pads
        insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $pin] -location [list $x $y] \
            -buffer_name eco_${target}_clock_pad_$clock_pads -net_name eco_${target}_clock_pad_net_$clock_pads
    }
}
if {$corner eq "fast"} {
    repair_timing -hold -hold_margin $eco_hold_margin
}
puts "ECO: $clock_pads clock pads"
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
set touched {}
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

# What is left, on the new routes, at sign-off's capacitance for the corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
adjust_rc -cc_factor $scale -gndc_factor $scale
sta::worst_slack_cmd max
foreach pin $partition_pins {
    puts [format "partition pin %s after the ECO: %.3f ns" $pin [pin_arrival $pin]]
}
puts [format "worst hold slack %.3f ns at the %s corner" [sta::time_sta_ui [sta::worst_slack_cmd min]] $corner]
puts [format "worst setup slack %.3f ns at the %s corner" [sta::time_sta_ui [sta::worst_slack_cmd max]] $corner]
