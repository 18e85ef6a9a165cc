# ============================================================================
# extracted.tcl - a routed stage timed on its extraction, as sign-off times it
# ============================================================================
#
# Sourced after routing.tcl by the sessions that judge or repair a routed
# database on its extracted parasitics.

# Reads a corner's SPEF and then the mode's SDC into a loaded stage. The
# SDC takes each port budget at the register nearest its clock's mean
# arrival (at_mean_arrival), so the register that it takes depends on the
# arrivals at the moment it is read. Sign-off reads its SPEF first. Read
# before the SPEF, the top's SDC takes another register: on release
# 1.1.1's routed top, at the fast corner in scan shift, the output budget
# of test_clk went to u_apb_regs/response[22] (1.731 ns) instead of
# u_peak_sorter/decision_index[11] (1.760 ns), and output hold at
# prdata[1] read +0.026 ns where sign-off read -0.003 ns.
proc read_extraction_and_constraints {spef mode} {
    global project_dir sdc_file
    if {![file exists $spef]} {
        error "no SPEF $spef"
    }
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc_strict $project_dir/$sdc_file($mode)
    set_parasitics_model
    set_stage_routing
    set_level_dont_use
    set_propagated_clock [all_clocks]
}
