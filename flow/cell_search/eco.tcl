# ============================================================================
# eco.tcl - cell_search electrical repair on the routed database
# ============================================================================
#
# Routed wires load the top's long nets more than global routes estimate:
# on the first routed top sign-off found 34 slew and 6 capacitance misses
# (up to 4.3 ns against 2.51, 766 fF against 600) that repair at global
# route had not seen. Here the routed database is repaired against its own
# extracted parasitics at the slow corner (make cell_search-eco writes
# them first), and only the nets whose pins changed are routed again.

source [file join [file dirname [info script]] .. routing.tcl]

load_routed_stage fill slow func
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
read_spef $build_dir/eco_spef/${design_name}_slow.spef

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

set misses [electrical_misses]
if {!$misses && ![llength $touched]} {
    puts "no electrical miss on the extracted routes: the routed database is taken as it is"
    write_db $build_dir/eco.odb
    exit
}

remove_fillers
set_route_adjustments
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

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

detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
if {[check_antennas -report_file $build_dir/eco_antennas.txt]} {
    puts "antenna violations after the ECO: $build_dir/eco_antennas.txt"
}
if {![design_is_routed]} {
    error "the ECO left unrouted nets"
}

filler_placement $fill_cells
check_placement -verbose
connect_supplies
require_supplies_connected

report_design_area
write_db $build_dir/eco.odb

# What is left, on the new routes, once the database is written
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
electrical_misses
