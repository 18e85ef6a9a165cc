# ============================================================================
# repair.tcl - electrical, setup and hold repair after the clock tree
# ============================================================================

source [file join [file dirname [info script]] routing.tcl]

# One mode and corner a session. With several corners loaded, a divided
# clock takes the slow corner's latency up to its gate at the fast corner
# too (0.4 ns here), and hold is repaired against arrivals that sign-off
# never sees. The sessions run in the order of repair_steps, each from the
# database of the one before.
set mode   $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set step   -1
for {set index 0} {$index < [llength $repair_steps]} {incr index} {
    lassign [lindex $repair_steps $index] step_mode step_corner
    if {$step_mode eq $mode && $step_corner eq $corner} {
        set step $index
    }
}
if {$step < 0} {
    error "no repair step for mode $mode at corner $corner"
}
set source_stage [expr {$step == 0 ? "cts" : "repair_[join [lindex $repair_steps [expr {$step - 1}]] _]"}]
set target_stage [expr {$step == [llength $repair_steps] - 1 ? "repair" : "repair_${mode}_$corner"}]

# The SDC is read again after the tree, so port budgets count from its mean
# arrival
load_routed_stage $source_stage $corner $mode

# In the functional mode scan shift paths get their hold repair too: with
# scan_en free, every scan input is timed on its functional clock
if {$mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Routed wires load the pins more than placement estimates: the SRAMs'
# outputs went 40% over their capacitance limit with no margin
if {$step == 0} {
    buffer_ports_all
    repair_design -cap_margin $cap_margin -slew_margin $slew_margin
    # A level's own step ahead of timing repair, where its settings name one
    if {[info procs level_before_timing_repair] ne ""} {
        level_before_timing_repair
        estimate_parasitics -placement
    }
    repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
connect_supplies
require_supplies_connected

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
estimate_parasitics -placement
report_stage $target_stage
write_db $build_dir/$target_stage.odb
