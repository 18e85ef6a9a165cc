# ============================================================================
# eco.tcl - channel hold repair on the routed database
# ============================================================================
#
# The repair stages judge hold on global-route estimates. On the routed
# partition of the 128-offset prefix pass, the window SRAM's bit-mask pin
# A_BM[15] missed hold by 0.107 ns at the slow corner and 0.051 ns at the
# fast one, against +0.184 ns for clk_core at global route. Each session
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

set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "worst hold slack %.3f ns, setup %.3f ns at the %s corner" $hold $setup $corner]
if {$hold >= $hold_margin_eco} {
    puts "no hold within the margin on the extracted routes: the routed database is taken as it is"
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
repair_timing -hold -hold_margin $hold_margin_eco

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
