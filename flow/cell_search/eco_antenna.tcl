# ============================================================================
# eco_antenna.tcl - diodes where the strict antenna deck marks the routed top
# ============================================================================
#
# The strict deck (make antenna-strict-cell_search) counts a diode or a
# driver only from the metal that joins it, which check_antennas does not,
# so a routed top can pass the flow's antenna repair and still carry gates
# over the limit: cells whose drivers join them only on a higher metal,
# and gates inside a partition whose port wire the top's wire adds to.
# Each target of flow/cell_search/antenna_targets.tsv gets a diode beside
# its pin, placed as near as legalization allows, and its net is routed
# again (runs/antenna_repair.rst).
#
# Outside the default build (make cell_search-final
# TOP_FINAL_SOURCE=eco_antenna). A target whose pin or net is not found
# stops the stage: the list names the cells of one database and must be
# written again (make antenna-strict-cell_search antenna-targets) when that
# database changes.

source [file join [file dirname [info script]] .. routing.tcl]

set source $::env(FLOW_SOURCE)
set target $::env(FLOW_TARGET)
load_routed_stage $source slow func
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $antenna_diode]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set targets {}
set list_file $project_dir/flow/cell_search/antenna_targets.tsv
set channel [open $list_file]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign [split $line \t] pin_name net_name ratio
    set cut [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
        error "$list_file: no instance for $pin_name"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "$list_file: no connected pin $pin_name"
    }
    if {$net_name ne "-" && [[$iterm getNet] getName] ne $net_name} {
        error "$list_file: $pin_name is on [[$iterm getNet] getName], not $net_name"
    }
    lappend targets $iterm
}
close $channel
if {![llength $targets]} {
    error "$list_file lists no target"
}

# Instances as routed: new and changed ones are found against this
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
set_route_adjustments
global_route -start_incremental
set count 0
foreach iterm $targets {
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $master antenna_eco_${target}_$count]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    incr count
}
puts "ECO: $count diodes at the strict deck's marks"

# Only new cells move in legalization
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set index 0
foreach iterm $targets {
    set diode [$block findInst antenna_eco_${target}_$index]
    incr index
    set box [$iterm getBBox]
    lassign [$diode getLocation] x y
    puts [format "  %s/%s: diode at %.1f um" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / 1000.0}]]
}

# The targets' nets lose their wires and are routed again
set touched [lsort -unique [lmap iterm $targets {$iterm getNet}]]
puts "ECO: [llength $touched] nets routed again"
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
