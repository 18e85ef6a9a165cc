# ============================================================================
# wrapper_timing.tcl - the top's Liberty model timed in a wrapper
# ============================================================================

# Runs in sta or openroad; openroad also reads the LEF, as a SoC's layout
# tools do.
set script_dir  [file dirname [info script]]
set project_dir [file normalize [file join $script_dir .. ..]]
set handoff_dir $project_dir/build/handoff
set mode        $::env(FLOW_MODE)
set corner      $::env(FLOW_CORNER)
set tool        [expr {[llength [info commands ord::get_db]] ? "openroad" : "sta"}]
source $script_dir/port_slack.tcl

set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set label  [expr {$mode eq "func" ? "" : "${mode}_"}]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

if {$tool eq "openroad"} {
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    read_lef $handoff_dir/lef/cell_search.lef
}
read_liberty $platform_dir/lib/sg13g2_stdcell_$suffix.lib
read_liberty $handoff_dir/lib/cell_search_$label$suffix.lib
read_verilog $handoff_dir/work/cell_search_wrapper.v
link_design cell_search_wrapper

# The model's clock ports are fed straight from the wrapper's, so the
# clocks propagate through its arcs alone; rpt_clk takes its latency from
# the model's clk_core to rpt_clk arc
set cell_search_corner $suffix
read_sdc $handoff_dir/sdc/cell_search_$mode.sdc
set_propagated_clock [all_clocks]

# The block's own derates on the model's arcs, as the SoC sets them
set_timing_derate -early 0.95 -cell_delay [get_cells u_cell_search]
set_timing_derate -late  1.05 -cell_delay [get_cells u_cell_search]

file mkdir $handoff_dir/readback
write_port_slacks $handoff_dir/readback/wrapper_${tool}_${mode}_$suffix.tsv
report_checks -path_delay min_max -format full_clock_expanded -group_path_count 3 \
    > $handoff_dir/readback/wrapper_${tool}_${mode}_$suffix.rpt
puts "wrapper_timing $tool $mode $suffix: [llength [get_ports *]] ports"
