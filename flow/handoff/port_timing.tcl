# ============================================================================
# port_timing.tcl - port slacks and clock arrivals of a final level
# ============================================================================

source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] port_slack.tcl]

# The level as its sign-off sees it: its own SDC, built tree, extracted wires
load_handoff_database
set ::clock_tree_built 1
read_sdc_strict $project_dir/$sdc_file($mode)
set_propagated_clock [all_clocks]
require_constrained

set name [handoff_name $design_name $mode $corner]
file mkdir $handoff_dir/timing

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

write_port_slacks $handoff_dir/timing/ports_$name.tsv

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# Earliest and latest arrival of the clock's rising edge at a pin, ns
proc pin_arrivals {pin} {
    set vertex [lindex [$pin vertices] 0]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set late  [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$early eq "NULL" || $late eq "NULL"} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return [list [sta::time_sta_ui [$early arrival]] [sta::time_sta_ui [$late arrival]]]
}

# Partition clock pins add the partition's own tree, as its model gives it
proc model_tree_paths {lib_file} {
    set channel [open $lib_file]
    set trees {}
    set pin ""
    set kind ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set kind ""
        } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> kind]} {
        } elseif {$kind ne "" && [regexp {values\("([-0-9.e]+)"\)} $line -> value]} {
            if {![dict exists $trees $pin $kind]} {
                dict set trees $pin $kind $value
            }
            set kind ""
        }
    }
    close $channel
    if {![dict size $trees]} {
        error "$lib_file: no clock tree path"
    }
    return $trees
}
set partition_trees {}
foreach {block_name folder} $block_views {
    dict set partition_trees $block_name \
        [model_tree_paths $handoff_dir/lib/[handoff_name $block_name $mode $corner].lib]
}

# Every clock that reaches a register; generated clocks on ports count from
# the port
set table [open $handoff_dir/timing/clocks_$name.tsv w]
puts $table [join {clock source sinks mean_ns min_ns max_ns partition_min_ns partition_max_ns port_early_ns port_late_ns reference reference_early_ns reference_late_ns} \t]
foreach clock [all_clocks] {
    set label [get_name $clock]
    set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]

    # Own registers and SRAMs; partitions apart
    set own {}
    set partition {}
    foreach pin [all_registers -clock_pins -clock $label] {
        if {$label ni [lmap reaching [get_property $pin clocks] {get_name $reaching}]} continue
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        set arrivals [pin_arrivals $pin]
        if {[dict exists $partition_trees [$master getName]]} {
            set tree [dict get $partition_trees [$master getName] [lindex [split [get_full_name $pin] /] end]]
            lappend partition [expr {[lindex $arrivals 0] + [dict get $tree min]}] \
                              [expr {[lindex $arrivals 1] + [dict get $tree max]}]
        } else {
            lappend own {*}$arrivals
        }
    }
    set mean [mean_clock_arrival $label]
    set row [list $label [join $sources ,] [expr {[llength $own] / 2}] [format %.4f $mean]]
    if {[llength $own]} {
        lappend row [format %.4f [tcl::mathfunc::min {*}$own]] [format %.4f [tcl::mathfunc::max {*}$own]]
    } else {
        lappend row - -
    }
    if {[llength $partition]} {
        lappend row [format %.4f [tcl::mathfunc::min {*}$partition]] [format %.4f [tcl::mathfunc::max {*}$partition]]
    } else {
        lappend row - -
    }

    # A clock on an output port is what the SoC receives
    set port_pins [lmap pin [get_property $clock sources] {
        if {![$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
        set pin
    }]
    if {[llength $port_pins]} {
        lappend row {*}[lmap value [pin_arrivals [lindex $port_pins 0]] {format %.4f $value}]
    } else {
        lappend row - -
    }

    # The register that the SDC's budgets count from, early and late
    set reference [lindex [at_mean_arrival $label] 3]
    if {$reference ne ""} {
        lappend row [get_full_name $reference] {*}[lmap value [pin_arrivals $reference] {format %.4f $value}]
    } else {
        lappend row - 0.0000 0.0000
    }
    puts $table [join $row \t]
}
close $table
puts "port_timing $name: [llength [get_ports *]] ports, [llength [all_clocks]] clocks, worst setup [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns, worst hold [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
