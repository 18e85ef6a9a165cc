# ============================================================================
# eco.tcl - channel hold repair on the routed database
# ============================================================================
#
# The repair stages judge hold and slew on global-route estimates. On the
# routed partition of the 128-offset prefix pass, the window SRAM's
# bit-mask pin A_BM[15] missed hold by 0.107 ns at the slow corner and
# 0.051 ns at the fast one, against +0.184 ns for clk_core at global
# route, and sign-off read 0.673 ns of slew against 0.595 at the prefix
# SRAM's A_DIN[36]. Each session
# repairs one corner against the routed database's own extraction (make
# channel-eco writes it first): FLOW_SOURCE is the stage it starts from,
# FLOW_TARGET the one it writes. Only the nets whose pins changed are
# routed again.

source [file join [file dirname [info script]] .. routing.tcl]

set corner $::env(FLOW_CORNER)
set source $::env(FLOW_SOURCE)
set target $::env(FLOW_TARGET)
load_routed_stage $source $corner func
set block [ord::get_db_block]

# Extraction from a session of its own, as at the top: extracting here
# reorders the routed wires that the incremental router then reads
read_spef $build_dir/eco_spef_$source/${design_name}_$corner.spef

# Scan paths get their hold repair in the functional mode, as in the
# repair stage
unset_case_analysis [get_ports scan_en]

# Sign-off scales the extracted capacitance by 1.12 at the slow corner and
# 0.88 at the fast one, so the margin holds that and the repair's own
set hold_margin_eco [expr {$hold_margin + 0.03}]

# Macro inputs near their slew limit at the slow corner, from the timer's
# list of pins by slack, which is asked for whole and its length checked.
# A buffer beside the driver takes the macro pin's wire, or a buffer or
# inverter driver is sized up.
set slew_margin_eco 15
set slew_buffer sg13g2_buf_4
set edits {}
if {$corner eq "slow"} {
    set count 200000
    set report $build_dir/${target}_slew_near.rpt
    report_check_types -max_slew -max_count $count > $report
    set seen [dict create]
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-?[\d.]+} $line -> name limit slew]} continue
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        if {$slew < $limit * (1.0 - $slew_margin_eco / 100.0)} continue
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        if {$iterm eq "NULL" || [$iterm getIoType] ne "INPUT" || ![[[$iterm getInst] getMaster] isBlock]} continue
        set driver NULL
        foreach other [[$iterm getNet] getITerms] {
            if {[$other getIoType] eq "OUTPUT"} {
                set driver $other
            }
        }
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind size] && $size < 16} {
            set bigger sg13g2_${kind}_[expr {min(16, $size * 4)}]
            puts "[$inst getName]: $master to $bigger for $name at $slew ns against $limit"
            lappend edits [list resize [$inst getName] $bigger]
            continue
        }
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        puts "$name: $slew_buffer behind [$inst getName] ($master) for $slew ns against $limit"
        lappend edits [list buffer $name $x $y]
    }
    close $channel
    if {![dict size $seen]} {
        error "no slew check read from $report"
    }
    if {[dict size $seen] >= $count} {
        error "the slew list stops at $count pins, so pins near their limit may be left out"
    }
}

set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "worst hold slack %.3f ns, setup %.3f ns at the %s corner" $hold $setup $corner]
if {$hold >= $hold_margin_eco && ![llength $edits]} {
    puts "no hold or slew within the margin on the extracted routes: the routed database is taken as it is"
    write_db $build_dir/$target.odb
    exit
}

# Instances as routed: new and changed ones are found against this
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
set_route_adjustments
global_route -start_incremental
set slew_buffers 0
foreach edit $edits {
    switch [lindex $edit 0] {
        resize {
            lassign $edit - name master
            replace_cell $name $master
        }
        buffer {
            lassign $edit - name x y
            incr slew_buffers
            insert_buffer -buffer_cell $slew_buffer -load_pins [get_pins $name] -location [list $x $y] \
                -buffer_name eco_${target}_slew_$slew_buffers -net_name eco_${target}_slew_net_$slew_buffers
        }
    }
}
repair_timing -hold -hold_margin $hold_margin_eco
protect_macro_pins antenna_eco_${target}

# Cells as routed stay where they are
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

# What is left on the new routes, at sign-off's capacitance for the corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
adjust_rc -cc_factor $scale -gndc_factor $scale
puts [format "worst hold slack %.3f ns, setup %.3f ns at the %s corner after the ECO" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::worst_slack_cmd max]] $corner]
puts "max slew misses after the ECO: [sta::max_slew_violation_count]"
