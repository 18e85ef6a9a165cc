# ============================================================================
# stage_timing.tcl - one corner's slack and clock arrivals of a built stage
# ============================================================================

source [file join [file dirname [info script]] routing.tcl]

# One corner a session, as sign-off times it
set stage  $::env(FLOW_STAGE)
set corner $::env(FLOW_CORNER)
load_routed_stage $stage $corner

# Extracted parasitics once detailed routing has run, placement ones
# before global routing (whose own session reports its parasitics). The
# timer sees extracted parasitics only once they are read back as SPEF.
if {$stage in [list route fill final/$design_name]} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/[file tail $stage]_$corner.spef
    read_spef $build_dir/[file tail $stage]_$corner.spef
    set source extracted
} else {
    estimate_parasitics -placement
    set source placement
}
require_constrained
puts "stage $stage, corner $corner, $source parasitics, propagated clocks"
report_stage [file tail $stage]_$corner
