# ============================================================================
# write_sdc.tcl - the top's constraints as the SoC reads them
# ============================================================================

# Runs in sta. The level's own SDC is read with its commands recorded
# rather than applied, and written again for the block's Liberty model:
# clocks on the ports, budgets at the ports, exceptions on ports.

set project_dir  [file normalize [file join [file dirname [info script]] .. ..]]
set handoff_dir  $project_dir/build/handoff
set mode         $::env(FLOW_MODE)
set design_name  cell_search
set sdc_source   constraints/${design_name}_$mode.sdc
set corners      {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------------
# Netlist, for the queries that the SDC makes
# ----------------------------------------------------------------------------

read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $handoff_dir/lib/channel_slow_1p08V_125C.lib
read_verilog $handoff_dir/netlist/$design_name.v
link_design $design_name

# ----------------------------------------------------------------------------
# Clock arrivals and register clocks from the level's port timing
# ----------------------------------------------------------------------------

proc read_table {file} {
    set channel [open $file]
    set header [split [gets $channel] \t]
    set rows {}
    while {[gets $channel line] >= 0} {
        set row {}
        foreach key $header value [split $line \t] {
            dict set row $key $value
        }
        lappend rows $row
    }
    close $channel
    return $rows
}

proc handoff_label {corner} {
    global mode design_name
    return ${design_name}_[expr {$mode eq "func" ? "" : "${mode}_"}]$corner
}

# Early and late clock arrival, by corner, at the register that each
# clock's budgets count from (the one nearest the clock's mean arrival)
set arrivals {}
foreach {short corner} $corners {
    foreach row [read_table $handoff_dir/timing/clocks_[handoff_label $corner].tsv] {
        dict set arrivals $corner [dict get $row clock],early [dict get $row reference_early_ns]
        dict set arrivals $corner [dict get $row clock],late [dict get $row reference_late_ns]
    }
}

# The clock of the registers behind each port, from the slow corner
set register_clock {}
foreach row [read_table $handoff_dir/timing/ports_[handoff_label slow_1p08V_125C].tsv] {
    set column [expr {[dict get $row direction] eq "input" ? "setup_capture" : "setup_launch"}]
    dict set register_clock [dict get $row port] [dict get $row $column]
}

# ----------------------------------------------------------------------------
# Recorded commands
# ----------------------------------------------------------------------------

# Each call: command, arguments with objects named, and the SDC line
set calls {}
set applied {create_clock create_generated_clock}
set recorded {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_timing_derate set_case_analysis
    set_disable_timing set_driving_cell set_load set_input_transition
    set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_clock_groups set_sense set_clock_sense set_ideal_network
    set_max_transition set_max_fanout set_max_capacitance set_data_check
}

proc named {value} {
    set names {}
    foreach item $value {
        if {[regexp {^_[0-9a-f]+_p_} $item]} {
            lappend names [list [sta::object_type $item] [get_full_name $item]]
        } else {
            return $value
        }
    }
    return [list objects $names]
}

proc sdc_line {} {
    global sdc_source
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [string match *$sdc_source [dict get $frame file]]} {
            return [dict get $frame line]
        }
    }
    error "no line of $sdc_source calls this command"
}

foreach command $recorded {
    rename $command sdc_real_$command
    proc $command {args} [format {
        global calls applied
        lappend calls [list %1$s [lmap word $args {named $word}] [sdc_line]]
        if {"%1$s" in $applied} {
            return [sdc_real_%1$s {*}$args]
        }
    } $command]
}

# Budgets that count from the mean arrival carry a mark in place of the
# reference pin
rename source tcl_source
proc source {file args} {
    uplevel 1 [list tcl_source $file {*}$args]
    if {$file eq "/opt/signoff/sdc.tcl"} {
        proc ::at_mean_arrival {clock} {
            return [list -clock [get_clocks $clock] -reference_pin MEAN]
        }
    }
}
tcl_source $project_dir/$sdc_source
rename source {}
rename tcl_source source

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Options of a call as a dict, with its positional words under "words"
proc options {arguments} {
    set parsed [dict create words {}]
    set index 0
    while {$index < [llength $arguments]} {
        set word [lindex $arguments $index]
        if {[string match -* $word] && ![string is double -strict $word]} {
            set next [lindex $arguments [expr {$index + 1}]]
            if {$word in {-name -period -waveform -source -master_clock -edges -divide_by -multiply_by
                          -clock -reference_pin -from -to -through -lib_cell -pin -pin_load
                          -rise_from -fall_from -rise_to -fall_to -edge_shift}} {
                dict set parsed $word $next
                incr index 2
                continue
            }
            dict set parsed $word 1
        } else {
            dict lappend parsed words $word
        }
        incr index
    }
    return $parsed
}

# Names of the objects of one type in a value; a value that holds names
# rather than objects (-clock clk_core) is taken as it is
proc object_names {value type} {
    if {[lindex $value 0] ne "objects"} {
        return $value
    }
    set names {}
    foreach item [lindex $value 1] {
        lassign $item kind name
        if {$kind ne $type} {
            return {}
        }
        lappend names $name
    }
    return $names
}

# Clocks on ports stay; a clock on an inner pin goes, and its registers
# count from its root port clock in the model
set port_clocks {}
set inner_clocks {}
set periods {}
foreach call $calls {
    lassign $call command arguments line
    set parsed [options $arguments]
    set target [lindex [dict get $parsed words] end]
    if {$command eq "create_clock"} {
        if {![llength [object_names $target Port]]} {
            error "$sdc_source:$line: a clock on something other than a port"
        }
        dict set port_clocks [dict get $parsed -name] [dict create line $line root [dict get $parsed -name]]
        dict set periods [dict get $parsed -name] [dict get $parsed -period]
    } elseif {$command eq "create_generated_clock"} {
        set name [dict get $parsed -name]
        set master [object_names [dict get $parsed -master_clock] Clock]
        if {[dict exists $inner_clocks $master]} {
            set root [dict get $inner_clocks $master root]
            set master_edges [dict get $inner_clocks $master edges]
        } else {
            set root $master
            set master_edges {1 2 3}
        }
        if {[dict exists $parsed -edges]} {
            if {$master_edges ne {1 2 3}} {
                error "$sdc_source:$line: edges of a divided clock's divided clock"
            }
            set edges [dict get $parsed -edges]
        } elseif {[dict exists $parsed -divide_by] && [dict get $parsed -divide_by] == 1} {
            set edges $master_edges
        } else {
            error "$sdc_source:$line: no hand-off rule for this generated clock"
        }
        set ratio [expr {([lindex $edges 2] - [lindex $edges 0]) / 2}]
        dict set periods $name [expr {$ratio * [dict get $periods $root]}]
        set clock [dict create line $line root $root edges $edges ratio $ratio]
        if {[llength [object_names $target Port]]} {
            dict set port_clocks $name $clock
        } else {
            dict set inner_clocks $name $clock
        }
    }
}

# Setup uncertainty of each clock, for budgets that move to another clock
set setup_uncertainty {}
foreach call $calls {
    lassign $call command arguments
    if {$command ne "set_clock_uncertainty"} continue
    set parsed [options $arguments]
    if {![dict exists $parsed -setup]} continue
    foreach clock [object_names [lindex [dict get $parsed words] end] Clock] {
        dict set setup_uncertainty $clock [lindex [dict get $parsed words] 0]
    }
}

# Setup uncertainty that a port loses when the model times it on another
# clock than its own: an input captured by a divided clock's register, or
# a budget on a divided clock, is timed on clk_core
proc lost_uncertainty {own model} {
    global setup_uncertainty
    if {$own eq $model || ![dict exists $setup_uncertainty $own] || ![dict exists $setup_uncertainty $model]} {
        return 0.0
    }
    return [expr {[dict get $setup_uncertainty $own] - [dict get $setup_uncertainty $model]}]
}

# Ratio of a register clock's period to its root's, 1 for a port clock
proc clock_ratio {clock} {
    global inner_clocks
    if {[dict exists $inner_clocks $clock]} {
        return [dict get $inner_clocks $clock ratio]
    }
    return 1
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

set sdc_lines {}
set source_lines [split [read [set channel [open $project_dir/$sdc_source]]] \n]
close $channel
set written_comments {}

# The comment block above an SDC line, once for each block; a section
# title right above a group of lines becomes a label
proc reason {line} {
    global source_lines written_comments sdc_lines
    set index [expr {$line - 2}]
    while {$index >= 0} {
        set text [string trim [lindex $source_lines $index]]
        if {$text eq ""} {
            if {$index >= 3 && $index - 2 ni $written_comments &&
                [string match "# ---*" [string trim [lindex $source_lines [expr {$index - 1}]]]] &&
                [string match "# ---*" [string trim [lindex $source_lines [expr {$index - 3}]]]]} {
                lappend written_comments [expr {$index - 2}]
                lappend sdc_lines "" [string trim [lindex $source_lines [expr {$index - 2}]]]
            }
            return
        }
        if {[string match "#*" $text]} break
        incr index -1
    }
    set last $index
    while {$index >= 0 && [string match "#*" [string trim [lindex $source_lines $index]]]} {
        incr index -1
    }
    if {$last < 0 || $last in $written_comments} {
        return
    }
    lappend written_comments $last
    lappend sdc_lines ""
    foreach text [lrange $source_lines [expr {$index + 1}] $last] {
        lappend sdc_lines [string trim $text]
    }
}

proc emit {text} {
    global sdc_lines
    lappend sdc_lines $text
}

proc ports_text {names} {
    return "\[get_ports {[join [lsort -dictionary $names]]}\]"
}

proc clocks_text {names} {
    return "\[get_clocks {[join $names]}\]"
}

# A budget that counts from the reference register moves by its arrival,
# as the level's sign-off takes it: the late arrival for -max, the early
# one for -min. An input may arrive that much later after the port's edge,
# and an output is taken that much later. Setup uncertainty that the model
# would lose is added to the -max budget.
proc delay_text {command value clock from_mean side margin} {
    set input [expr {$command eq "set_input_delay"}]
    set terms $value
    if {$from_mean} {
        set arrival [expr {$side eq "-max" ? "late" : "early"}]
        append terms " [expr {$input ? "+" : "-"}] \$cell_search_reference($clock,$arrival)"
    }
    if {$side eq "-max" && $margin != 0} {
        append terms [format " + %.3f" $margin]
    }
    if {$terms eq $value} {
        return $value
    }
    return "\[expr {$terms}\]"
}

set dropped {}
set multicycle {}
foreach call $calls {
    lassign $call command arguments line
    set parsed [options $arguments]
    set words [dict get $parsed words]
    switch -- $command {
        create_clock {
            reason $line
            set waveform [expr {[dict exists $parsed -waveform] ? " -waveform {[dict get $parsed -waveform]}" : ""}]
            emit "create_clock -name [dict get $parsed -name] -period [dict get $parsed -period]$waveform [ports_text [object_names [lindex $words end] Port]]"
        }
        create_generated_clock {
            set name [dict get $parsed -name]
            if {![dict exists $port_clocks $name]} {
                lappend dropped "clock $name"
                continue
            }
            reason $line
            set clock [dict get $port_clocks $name]
            set root [dict get $clock root]
            set root_port [object_names [lindex [lsearch -inline -index 0 $calls create_clock] 1] Port]
            foreach candidate $calls {
                lassign $candidate other_command other_arguments
                if {$other_command ne "create_clock"} continue
                set other [options $other_arguments]
                if {[dict get $other -name] eq $root} {
                    set root_port [object_names [lindex [dict get $other words] end] Port]
                }
            }
            emit "create_generated_clock -name $name -source [ports_text $root_port] -master_clock $root -edges {[dict get $clock edges]} [ports_text [object_names [lindex $words end] Port]]"
        }
        set_clock_uncertainty {
            set names [object_names [lindex $words end] Clock]
            set kept [lmap clock $names { if {![dict exists $port_clocks $clock]} continue; set clock }]
            if {![llength $kept]} {
                lappend dropped "uncertainty of [join $names]"
                continue
            }
            reason $line
            set side [expr {[dict exists $parsed -setup] ? "-setup " : ([dict exists $parsed -hold] ? "-hold " : "")}]
            emit "set_clock_uncertainty $side[lindex $words 0] [clocks_text $kept]"
        }
        set_case_analysis {
            set names [object_names [lindex $words end] Port]
            if {![llength $names]} {
                error "$sdc_source:$line: case analysis on an inner pin"
            }
            reason $line
            emit "set_case_analysis [lindex $words 0] [ports_text $names]"
        }
        set_driving_cell {
            reason $line
            emit "set_driving_cell -lib_cell [dict get $parsed -lib_cell] -pin [dict get $parsed -pin] [ports_text [object_names [lindex $words end] Port]]"
        }
        set_load {
            reason $line
            emit "set_load [lindex $words 0] [ports_text [object_names [lindex $words end] Port]]"
        }
        set_input_delay -
        set_output_delay {
            set ports [object_names [lindex $words end] Port]
            if {![llength $ports]} {
                error "$sdc_source:$line: $command on an inner pin"
            }
            set budget_clock [lindex [object_names [dict get $parsed -clock] Clock] 0]
            set from_mean [expr {[dict exists $parsed -reference_pin] && [dict get $parsed -reference_pin] eq "MEAN"}]
            if {[dict exists $parsed -reference_pin] && !$from_mean} {
                error "$sdc_source:$line: a reference pin other than the mean arrival"
            }
            set clock $budget_clock
            if {[dict exists $inner_clocks $budget_clock]} {
                set clock [dict get $inner_clocks $budget_clock root]
            }
            set flags [lmap flag {-max -min -rise -fall -clock_fall -add_delay} {
                if {![dict exists $parsed $flag]} continue
                set flag
            }]
            set side [lsearch -inline -regexp $flags {^-m(ax|in)$}]
            if {$from_mean && $side eq ""} {
                error "$sdc_source:$line: a budget from the mean arrival needs -max or -min"
            }
            reason $line

            # Ports that lose the same uncertainty share a line
            set groups {}
            foreach port $ports {
                if {$command eq "set_input_delay"} {
                    set own [expr {[dict exists $register_clock $port] ? [dict get $register_clock $port] : $budget_clock}]
                    set model_clock [expr {[dict exists $inner_clocks $own] ? [dict get $inner_clocks $own root] : $own}]
                } else {
                    set own $budget_clock
                    set model_clock $clock
                }
                dict lappend groups [lost_uncertainty $own $model_clock] $port
            }
            dict for {margin members} $groups {
                emit "$command [delay_text $command [lindex $words 0] $budget_clock $from_mean $side $margin] -clock $clock [join $flags] [ports_text $members]"
            }

            # Registers on a divided clock take a new word only every few
            # clk_core edges
            foreach port $ports {
                if {![dict exists $register_clock $port]} continue
                set ratio [clock_ratio [dict get $register_clock $port]]
                if {$ratio > 1} {
                    dict set multicycle $port [list $ratio [expr {$command eq "set_input_delay" ? "input" : "output"}] [dict get $register_clock $port]]
                }
            }
        }
        set_max_delay -
        set_min_delay -
        set_false_path -
        set_multicycle_path {
            set kinds {}
            foreach option {-from -to -through} {
                if {![dict exists $parsed $option]} continue
                foreach item [lindex [dict get $parsed $option] 1] {
                    dict set kinds [lindex $item 0] 1
                }
            }
            if {![dict exists $kinds Port]} {
                lappend dropped "$command at $sdc_source:$line"
                continue
            }
            if {[dict exists $kinds Pin] || [dict exists $kinds Instance]} {
                error "$sdc_source:$line: an exception from a port through inner objects"
            }
            reason $line
            set text $command
            foreach flag {-setup -hold -rise -fall -ignore_clock_latency -start -end} {
                if {[dict exists $parsed $flag]} {
                    append text " $flag"
                }
            }
            if {[llength $words]} {
                append text " [lindex $words 0]"
            }
            foreach option {-from -to -through} {
                if {![dict exists $parsed $option]} continue
                set ports [object_names [dict get $parsed $option] Port]
                if {[llength $ports]} {
                    append text " $option [ports_text $ports]"
                } else {
                    append text " $option [clocks_text [object_names [dict get $parsed $option] Clock]]"
                }
            }
            emit $text
        }
        set_timing_derate -
        set_disable_timing -
        set_propagated_clock {
            lappend dropped "$command at $sdc_source:$line"
        }
        default {
            error "$sdc_source:$line: no hand-off rule for $command"
        }
    }
}

# Multicycle paths of the ports whose registers run on a divided clock;
# a port under its own bound (set_max_delay) keeps that alone
foreach call $calls {
    lassign $call command arguments
    if {$command ni {set_max_delay set_min_delay set_false_path}} continue
    set parsed [options $arguments]
    if {![dict exists $parsed -from]} continue
    foreach port [object_names [dict get $parsed -from] Port] {
        dict unset multicycle $port
    }
}
if {[dict size $multicycle]} {
    emit ""
    emit "# The model counts the registers of a divided clock from the clk_core pin, so"
    emit "# it would time these ports at one clk_core period; their registers take a"
    emit "# word only on the divided clock's edges, which the multicycle paths restore"
    set groups {}
    dict for {port entry} $multicycle {
        dict lappend groups $entry $port
    }
    dict for {entry ports} $groups {
        lassign $entry ratio direction clock
        set side [expr {$direction eq "input" ? "-end -from" : "-start -to"}]
        emit "set_multicycle_path $ratio -setup [lindex $side 0] [lindex $side 1] [ports_text $ports]"
        emit "set_multicycle_path [expr {$ratio - 1}] -hold [lindex $side 0] [lindex $side 1] [ports_text $ports]"
    }
}

# ----------------------------------------------------------------------------
# File
# ----------------------------------------------------------------------------

file mkdir $handoff_dir/sdc
set file [open $handoff_dir/sdc/${design_name}_$mode.sdc w]
puts $file "# ============================================================================"
puts $file "# ${design_name}_$mode.sdc - $design_name at its ports, for its Liberty model"
puts $file "# ============================================================================"
puts $file ""
puts $file "# Written by flow/handoff/write_sdc.tcl from $sdc_source."
puts $file "# Inner clocks, disabled arcs and the exceptions between clocks are inside"
puts $file "# the model and are left out. write_timing_model reads no derate, so the"
puts $file "# model's arcs are nominal: the SoC puts the block's 5% derates on the"
puts $file "# instance (set_timing_derate -early 0.95 and -late 1.05 -cell_delay),"
puts $file "# which covers its clock-to-output arcs but not its setup and hold arcs."
puts $file ""
puts $file "# The block's budgets count from the register nearest each clock's mean"
puts $file "# arrival, which its clock reaches after the port by the corner's early and"
puts $file "# late arrival below (ns). Set cell_search_corner to the kit's corner name"
puts $file "# before reading this file."
puts $file "if {!\[info exists cell_search_corner\]} {"
puts $file "    error \"${design_name}_$mode.sdc: set cell_search_corner to one of [join [dict values $corners] {, }]\""
puts $file "}"
puts $file "array set cell_search_reference \[dict get {"
dict for {corner values} $arrivals {
    set pairs [lmap {key value} $values { format "%s %.4f" $key $value }]
    puts $file "    $corner {[join $pairs]}"
}
puts $file "} \$cell_search_corner\]"
foreach line $sdc_lines {
    puts $file $line
}
close $file
puts "write_sdc $mode: [llength $calls] commands read, [llength $dropped] left out, [dict size $multicycle] ports with multicycle paths"
foreach item $dropped {
    puts "  left out: $item"
}
