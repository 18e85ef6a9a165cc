# ============================================================================
# detail_route.tcl - detailed routing and antenna repair of the routed nets
# ============================================================================

source [file join [file dirname [info script]] routing.tcl]

load_stage grt
set_stage_routing

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set route_arguments [list \
    -output_drc $build_dir/route_drc.rpt \
    -droute_end_iter $route_end_iteration \
    -verbose 1]
detailed_route {*}$route_arguments

# Diodes where the routed wires still break the antenna rule, then another
# pass over the changed nets; one round left two nets open
set round 1
while {[check_antennas -report_file $build_dir/route_antennas_$round.txt] && $round <= $antenna_rounds} {
    repair_antennas $antenna_diode -ratio_margin 10
    connect_supplies
    detailed_route {*}$route_arguments
    incr round
}
# Nets still open after the last round are listed for sign-off to judge
if {[check_antennas -report_file $build_dir/route_antennas.txt]} {
    puts "antenna violations left after $antenna_rounds rounds of repair: $build_dir/route_antennas.txt"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

if {![design_is_routed]} {
    error "detailed routing left unrouted nets"
}
require_supplies_connected
report_design_area
write_db $build_dir/route.odb
