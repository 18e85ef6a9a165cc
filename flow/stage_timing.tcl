# ============================================================================
# stage_timing.tcl - one corner's slack and clock arrivals of a built stage
# ============================================================================

source [file join [file dirname [info script]] routing.tcl]
source [file join [file dirname [info script]] extracted.tcl]

# One corner a session, as sign-off times it
set stage  $::env(FLOW_STAGE)
set corner $::env(FLOW_CORNER)

# Extracted parasitics once detailed routing has run, with the SDC read
# after them (flow/extracted.tcl); placement ones before global routing
# (whose own session reports its parasitics). The timer sees extracted
# parasitics only once they are read back as SPEF. The extraction is the
# kit's nominal one at every corner, where sign-off scales the
# capacitance by 1.12 at the slow corner and 0.88 at the fast one: the
# partition's clock arrivals written here set the top's clock tree.
if {$stage in [list route fill final/$design_name]} {
    load_stage $stage $corner
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/[file tail $stage]_$corner.spef
    read_extraction_and_constraints $build_dir/[file tail $stage]_$corner.spef func
    set source extracted
} else {
    load_routed_stage $stage $corner
    estimate_parasitics -placement
    set source placement
}
require_constrained
puts "stage $stage, corner $corner, $source parasitics, propagated clocks"
report_stage [file tail $stage]_$corner
