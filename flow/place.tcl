# ============================================================================
# place.tcl - global placement, pin placement, repair and legalization
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

load_stage pdn
read_sdc_strict $project_dir/$sdc_file(func)
set_parasitics_model
set_level_routing
require_constrained
require_legal_macros

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# First without pins; chains by location, pins where release 1.0 has them,
# then again with both
global_placement -skip_io -density $place_density
stitch_chains $scan_strip_width
place_released_pins $project_dir/$released_pins
global_placement -density $place_density -timing_driven

# ----------------------------------------------------------------------------
# Electrical repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
connect_supplies
require_supplies_connected
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_slack $build_dir/place_clock_slack.txt
puts [read [open $build_dir/place_clock_slack.txt]]
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} \
    -digits 3 > $build_dir/place_paths.txt
report_design_area
write_db $build_dir/place.odb
