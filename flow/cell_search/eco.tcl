# ============================================================================
# eco.tcl - cell_search changes on the routed database
# ============================================================================

source [file join [file dirname [info script]] .. routing.tcl]

load_stage fill
set_stage_routing
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cloned clock muxes
# ----------------------------------------------------------------------------

# The tree builder's clones of the clock muxes (flow/routing.tcl); the tree
# script removes them since they were first found here, so this stage
# finds none in a database built since
set touched [remove_cloned_muxes]
if {![llength $touched]} {
    puts "no cloned clock mux: the routed database is taken as it is"
    write_db $build_dir/eco.odb
    exit
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

set_route_adjustments
global_route -start_incremental
foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
if {[check_antennas -report_file $build_dir/eco_antennas.txt]} {
    puts "antenna violations after the ECO: $build_dir/eco_antennas.txt"
}
if {![design_is_routed]} {
    error "the ECO left unrouted nets"
}

# Fill the sites that the removed cells freed
filler_placement $fill_cells
check_placement -verbose
connect_supplies
require_supplies_connected
report_design_area
write_db $build_dir/eco.odb
