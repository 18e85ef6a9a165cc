# ============================================================================
# write_spef.tcl - one corner's parasitics and the netlist of a level
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# One corner a session, as the stage timing extracts
set corner   $::env(FLOW_CORNER)
set estimate [expr {[info exists ::env(FLOW_ESTIMATE)] && $::env(FLOW_ESTIMATE)}]

if {$estimate} {
    set database $build_dir/place.odb
    set spef_name ${design_name}_${corner}_estimate.spef
} else {
    set database $build_dir/final/$design_name.odb
    set spef_name ${design_name}_$corner.spef
}
if {[info exists ::env(FLOW_DATABASE)]} {
    set database $::env(FLOW_DATABASE)
}
set output_dir $build_dir/final
if {[info exists ::env(FLOW_OUTPUT_DIR)]} {
    set output_dir $::env(FLOW_OUTPUT_DIR)
}

# An estimate is never a pass
proc verdict {result message} {
    global design_name corner estimate
    set label $result
    if {$result eq "PASS" && $estimate} {
        set label ESTIMATE
    }
    puts "write_spef $design_name $corner: $label, $message"
    if {$result ne "PASS"} {
        exit 1
    }
}

if {![file exists $database]} {
    verdict FAIL "no database $database"
}
file mkdir $output_dir
set spef $output_dir/$spef_name
file delete -force $spef

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {[catch {read_libraries $corner; read_db $database} message]} {
    verdict FAIL "cannot load $database: $message"
}

# The kit's rules hold one model, so every corner gets the same wires; only
# the Liberty read beside the SPEF differs
if {$estimate} {
    set_parasitics_model
    estimate_parasitics -placement -spef_file $spef
} else {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    # Sign-off takes the kit's nominal capacitance times 1.12 at the slow
    # corner and 0.88 at the fast one; the SPEF of each corner does the same
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $spef
}

write_verilog $output_dir/$design_name.v

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

# Every signal net that joins two or more pins must be in the SPEF; a net
# left out would be timed as a bare wire
set expected 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr expected
}
if {![file exists $spef] || [file size $spef] == 0} {
    verdict FAIL "no SPEF written from $database"
}
set written 0
set channel [open $spef]
while {[gets $channel line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
        incr written
    }
}
close $channel
if {$written < $expected} {
    verdict FAIL "$written nets in $spef, $expected signal nets with two pins or more in $database"
}
verdict PASS "$written nets in $spef, netlist $output_dir/$design_name.v"
