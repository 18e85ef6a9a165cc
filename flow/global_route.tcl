# ============================================================================
# global_route.tcl - global routing, antenna repair and routed timing
# ============================================================================

source [file join [file dirname [info script]] routing.tcl]

# Slow corner: routing needs none, and the report is setup's
load_routed_stage repair slow
set_route_adjustments

# ----------------------------------------------------------------------------
# Diodes at the ports and at the macros' pins
# ----------------------------------------------------------------------------

protect_input_ports
protect_macro_pins antenna_macro
detailed_placement
check_placement -verbose
connect_supplies
require_supplies_connected

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

pin_access
global_route -congestion_report_file $build_dir/grt_congestion.rpt -verbose

# At the top, routed wires across the logic band gave slews of up to
# 6.1 ns against 2.51 that placement estimates had not shown (161 pins),
# so a level that holds hardened blocks is repaired on its global routes
if {[llength $block_views]} {
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_design -cap_margin $cap_margin -slew_margin $slew_margin
    protect_macro_pins antenna_macro
    detailed_placement -max_displacement {2000 400}
    global_route -end_incremental -congestion_report_file $build_dir/grt_congestion_repaired.rpt
    check_placement -verbose
    connect_supplies
    require_supplies_connected
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Each diode goes beside the gate that it protects; the changed nets are
# routed again incrementally
repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
check_placement -verbose
connect_supplies
require_supplies_connected
check_antennas -report_file $build_dir/grt_antennas.txt

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage grt
write_db $build_dir/grt.odb
