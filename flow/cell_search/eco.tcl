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

# The tree builder split the clk_adc mux's loads into a register tree and a
# macro tree and cloned the mux for the second (clone_1_u_adc_clock_mux/u_cell).
# The clone escapes the SDC's disabled A1 arc, so clk_core reached the
# partitions' clk_adc pins in the functional mode, and the '/' in its flat
# name matched nothing in the SPEF. Its loads go back to the mux, and the
# tree buffers that fed only the clone are removed.
set touched {}
set removed 0
foreach inst [$block getInsts] {
    if {![regexp {^clone_\d+_(.+)$} [$inst getName]]} continue
    set original [$block findInst [regsub {^clone_\d+_} [$inst getName] ""]]
    if {$original eq "NULL" || [$original getMaster] ne [$inst getMaster]} {
        error "no original of [$inst getName]"
    }
    set target [[$original findITerm X] getNet]
    set clone_net [[$inst findITerm X] getNet]
    foreach iterm [$clone_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $target
    }
    lappend touched $target
    set feeds {}
    foreach pin {A0 A1} {
        lappend feeds [[$inst findITerm $pin] getNet]
    }
    puts "clock mux clone [$inst getName] removed, its loads on [$target getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $clone_net
    incr removed

    # Buffers left driving nothing, up the tree
    while {[llength $feeds]} {
        set net [lindex $feeds 0]
        set feeds [lrange $feeds 1 end]
        if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
            lappend touched $net
            continue
        }
        set driver [[lindex [$net getITerms] 0] getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
            error "[$net getName] left driven by [$driver getName] alone"
        }
        set input [[$driver findITerm A] getNet]
        puts "  feed buffer [$driver getName] removed"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        lappend feeds $input
    }
}
if {!$removed} {
    error "no cloned clock mux found"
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
