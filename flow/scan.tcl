# ============================================================================
# scan.tcl - scan flop replacement and provisional chains
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan_chains.tcl]

load_stage floorplan
read_sdc_strict $project_dir/$sdc_file(func)

# Before the power grid, since scan_replace stops on IHP once the grid exists
scan_replace

# Chains in name order until placement orders them by location
stitch_chains by_name

# No plain flop is left
set plain {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    error "[llength $plain] flops without scan, first: [lrange $plain 0 4]"
}

write_db $build_dir/scan.odb
