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

set corner $::env(FLOW_CORNER)
set source $::env(FLOW_SOURCE)
set target $::env(FLOW_TARGET)
load_routed_stage $source $corner func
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
# the ECO had not touched)
read_spef $build_dir/eco_spef_$source/${design_name}_$corner.spef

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
unset_case_analysis [get_ports scan_en]
set misses [electrical_misses]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "worst hold slack %.3f ns at the %s corner" $hold $corner]
if {!$misses && $hold >= 0 && ![llength $touched]} {
    puts "no miss on the extracted routes: the routed database is taken as it is"
    write_db $build_dir/$target.odb
    exit
}

remove_fillers
set_route_adjustments
global_route -start_incremental
# Sign-off times the slow corner on 1.12 times the extracted capacitance
# and the fast corner on 0.88 times it, so its misses start below this
# session's limits: the first two-corner ECO left 4 load and 10 slew
# misses and one hold miss of 0.012 ns there. The ECO's margins add that
# to the settings' margins.
set slew_margin_eco [expr {$eco_slew_margin + 15}]
set cap_margin_eco  [expr {$eco_cap_margin + 15}]
set hold_margin_eco [expr {$eco_hold_margin + 0.05}]

# A buffer whose extracted load is over its limit is sized up first:
# repair_design judges its own fix on global-route estimates, and on the
# second routed top place10467 (sg13g2_buf_2) kept 0.71 pF against 0.60
# through an ECO round
set report $build_dir/${target}_capacitance.rpt
report_check_types -max_capacitance -violators > $report
set channel [open $report]
while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-?[\d.]+} $line -> name limit load]} continue
    if {$load < $limit * (1.0 - $cap_margin_eco / 100.0)} continue
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} continue
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind size] || $size >= 16} continue
    set bigger sg13g2_${kind}_[expr {min(16, $size * 4)}]
    puts "[$inst getName]: [[$inst getMaster] getName] to $bigger for its load"
    replace_cell [$inst getName] $bigger
}
close $channel
repair_design -slew_margin $slew_margin_eco -cap_margin $cap_margin_eco
repair_timing -hold -hold_margin $hold_margin_eco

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

# What is left, on the new routes, once the database is written
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
electrical_misses
puts [format "worst hold slack %.3f ns at the %s corner" [sta::time_sta_ui [sta::worst_slack_cmd min]] $corner]
