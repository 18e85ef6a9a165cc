# ============================================================================
# check_netlist.tcl - a level's hand-off netlist and SPEF read back in sta
# ============================================================================

# FLOW_LEVEL names the level. The top's netlist links the partition as its
# Liberty model. The LVS netlist is read back by check_lvs_netlist.sh.
set project_dir  [file normalize [file join [file dirname [info script]] .. ..]]
set handoff_dir  $project_dir/build/handoff
set level        $::env(FLOW_LEVEL)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corners      {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set report       $handoff_dir/readback/netlist_$level.txt
set faults {}

read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_2048x64_c2_bm_bist} {
    read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
if {$level eq "cell_search"} {
    read_liberty $handoff_dir/lib/channel_slow_1p08V_125C.lib
}

# Every warning of the reader and linker is a fault
sta::redirect_string_begin
set file $level.v
set linked [expr {![catch {read_verilog $handoff_dir/netlist/$file; link_design $level} message]}]
set log [sta::redirect_string_end]
if {!$linked} {
    lappend faults "$file does not link: $message"
}
foreach line [split $log \n] {
    if {[string match *Warning* $line] || [string match *Error* $line] || [string match *WARNING* $line]} {
        lappend faults "$file: $line"
    }
}

# Instances as the final databases name them
lassign [split [string trim [read [set channel [open $handoff_dir/work/${level}_instances.txt]]]]] all named
close $channel
set expected $named
set found [expr {$linked ? [llength [get_cells -hierarchical * -filter "is_hierarchical == 0"]] : 0}]
if {$found != $expected} {
    lappend faults "$file: $found leaf instances, expected $expected"
}
set lines [list "$file: linked, $found leaf instances"]

# Each corner's SPEF annotates every driver
if {$linked} {
    foreach corner $corners {
        set spef $handoff_dir/spef/${level}_$corner.spef
        sta::redirect_string_begin
        read_spef $spef
        report_parasitic_annotation -report_unannotated
        set log [sta::redirect_string_end]
        if {![regexp {Found (\d+) unannotated drivers} $log -> missing] ||
            ![regexp {Found (\d+) partially unannotated drivers} $log -> partial]} {
            lappend faults "[file tail $spef]: unread annotation report"
            continue
        }

        # Outputs that drive nothing (dummy clock loads, unread SRAM bits)
        # have no wire to annotate
        set loaded 0
        foreach line [split $log \n] {
            if {![regexp {^ (\S+)$} $line -> name]} continue
            set net [get_nets -quiet -of_objects [get_pins $name]]
            if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
                incr loaded
            }
        }
        if {$loaded || $partial} {
            lappend faults "[file tail $spef]: $loaded unannotated and $partial partially annotated drivers with loads"
        }
        lappend lines "[file tail $spef]: every driver with loads annotated ($missing without loads)"
    }
}

foreach text $faults {
    lappend lines "FAULT $text"
}
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
lappend lines "check_netlist $level: $verdict, [llength $faults] faults"
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join [lrange $lines 0 20] \n]
if {[llength $faults]} {
    exit 1
}
