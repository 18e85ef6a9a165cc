# ============================================================================
# timing.tcl - slack of one mode at the slow corner after placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set mode $::env(FLOW_MODE)
load_stage place
read_sdc_strict $project_dir/$sdc_file($mode)
set_parasitics_model
estimate_parasitics -placement
require_constrained

# Ideal clocks until the tree is built; derates and uncertainty from the SDC
set report $build_dir/place_timing_$mode.txt
report_clock_slack $build_dir/place_clock_slack_$mode.txt
set out [open $report w]
puts $out "mode $mode, corner slow, placement parasitics, ideal clocks"
puts $out ""
puts $out [read [open $build_dir/place_clock_slack_$mode.txt]]
close $out
report_checks -path_delay max -group_path_count 3 -fields {fanout slew} -digits 3 >> $report
report_checks -path_delay min -group_path_count 1 -digits 3 >> $report
report_tns >> $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
