# ============================================================================
# final.tcl - final database, DEF for the GDS merge and netlist
# ============================================================================

source [file join [file dirname [info script]] routing.tcl]

# The routed and filled database, or an ECO's on it where the level has one
load_stage [expr {[info exists ::env(FLOW_SOURCE)] ? $::env(FLOW_SOURCE) : "fill"}]

set final_dir $build_dir/final
file mkdir $final_dir
require_supplies_connected
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# The DEF feeds the GDS merge; the netlist is the layout's own, fill aside
write_def $final_dir/$design_name.def
write_verilog $final_dir/$design_name.v
write_db $final_dir/$design_name.odb
