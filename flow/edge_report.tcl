# ============================================================================
# edge_report.tcl - edge relations and exceptions of the synchronous clocks
# ============================================================================

# A level's database in OpenROAD (FLOW_LEVEL channel or cell_search), or
# the flat design in OpenSTA (FLOW_LEVEL flat)
set flat [expr {$::env(FLOW_LEVEL) eq "flat"}]
set check edge_report
set started [clock seconds]
set synchronous {clk_core clk_div2 clk_div4}

if {$flat} {
    set ::env(FLAT_CORNER) slow
    set ::env(FLAT_MODE) [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
    source [file join [file dirname [info script]] flat_design.tcl]
    set extra_sdc {}
    set level flat
    set check "edge_report flat"
} else {
    source [file join [file dirname [info script]] common.tcl]
    set mode     [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
    set corner   slow
    set estimate 0
    set database $build_dir/place.odb
    if {[info exists ::env(FLOW_DATABASE)]} {
        set database $::env(FLOW_DATABASE)
    }
    set output_dir $build_dir
    if {[info exists ::env(FLOW_OUTPUT_DIR)]} {
        set output_dir $::env(FLOW_OUTPUT_DIR)
    }
    set extra_sdc {}
    if {[info exists ::env(FLOW_EXTRA_SDC)]} {
        set extra_sdc $::env(FLOW_EXTRA_SDC)
    }

    proc verdict {check result message} {
        global level mode
        puts "$check $level $mode: $result, $message"
        if {$result eq "FAIL"} {
            exit 1
        }
    }
}
set prefix $output_dir/edges_${level}_$mode

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------

if {$flat} {
    load_flat_design $check
    set sources [list $project_dir/$sdc_file($mode) $project_dir/flow/flat_design.tcl]
} else {

    # Constraints alone decide the relations: ideal clocks, no parasitics
    if {![file exists $database]} {
        verdict $check FAIL "no database $database"
    }
    if {[catch {read_libraries slow; read_db $database} message]} {
        verdict $check FAIL "cannot load $database: $message"
    }
    set sources [list $project_dir/$sdc_file($mode)]
    foreach file [concat $sources $extra_sdc] {
        if {![file exists $file]} {
            verdict $check FAIL "missing constraints $file"
        }
    }
    if {[catch {read_sdc_strict $project_dir/$sdc_file($mode)} message]} {
        verdict $check FAIL $message
    }
    foreach file $extra_sdc {
        if {[catch {read_sdc_strict $file} message]} {
            verdict $check FAIL $message
        }
        lappend sources [file normalize $file]
    }
}

# A partition copy's clock in the flat design is u_channelN/clk_div2
proc family {clock} {
    return [lindex [split $clock /] end]
}

set clocks {}
set synchronous_clocks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    lappend clocks $name
    if {[family $name] in $synchronous} {
        lappend synchronous_clocks $name
    }
}
set synchronous_clocks [lsort $synchronous_clocks]

# ----------------------------------------------------------------------------
# Exceptions as the timer holds them
# ----------------------------------------------------------------------------

# The timer writes its constraints back with every name resolved; a child
# interpreter reads that file and records the exceptions and port delays
set written $prefix.sdc
write_sdc -no_timestamp $written

set reader [interp create -safe]
$reader eval {
    set exceptions {}
    set port_clocks {}
    proc unknown {args} {}
    foreach kind {clocks ports pins cells nets} {
        proc get_$kind {args} "return \[list $kind \[lindex \$args end\]\]"
    }
    foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups} {
        proc $command {args} "lappend ::exceptions \[list $command \$args\]"
    }
    proc port_delay {args} {
        set clock {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            if {[lindex $args $index] eq "-clock"} {
                set clock [lindex [lindex $args [incr index]] 1]
            }
        }
        foreach port [lindex [lindex $args end] 1] {
            dict lappend ::port_clocks $port {*}$clock
        }
    }
    interp alias {} set_input_delay  {} port_delay
    interp alias {} set_output_delay {} port_delay
}
set channel [open $written]
set text [read $channel]
close $channel
if {[catch {$reader eval $text} message]} {
    verdict $check FAIL "written constraints not parsed: $message"
}
set exceptions  [$reader eval {set exceptions}]
set port_clocks [$reader eval {set port_clocks}]
interp delete $reader

# Clocks that one side of an exception can reach registers by: "any" when
# the side is open or names pins, cells or nets
proc side_clocks {objects} {
    global clocks port_clocks
    if {![llength $objects]} {
        return [list any $clocks]
    }
    set kind clocks
    set found {}
    foreach object $objects {
        lassign $object type names
        switch $type {
            clocks {
                lappend found {*}$names
            }
            ports {
                set kind ports
                foreach port $names {
                    if {[dict exists $port_clocks $port]} {
                        lappend found {*}[dict get $port_clocks $port]
                    }
                }
            }
            default {
                return [list any $clocks]
            }
        }
    }
    return [list $kind [lsort -unique $found]]
}

# One object as written, {kind names}, or a list of them
proc objects_of {item} {
    if {[llength $item] == 2 && [lindex $item 0] in {clocks ports pins cells nets}} {
        return [list $item]
    }
    return $item
}

proc touches_synchronous {names} {
    global synchronous_clocks
    foreach name $names {
        if {$name in $synchronous_clocks} {
            return 1
        }
    }
    return 0
}

set exception_lines {}
set crossing_lines {}
set port_lines {}
set setup_multicycles {}
set multicycle_written 0
set faults 0
foreach exception $exceptions {
    lassign $exception command arguments
    set sides [dict create -from {} -to {} -through {}]
    set flags {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word -> edge side]} {
            dict lappend sides -$side {*}[objects_of [lindex $arguments [incr index]]]
        } elseif {$word eq "-group"} {
            dict lappend sides -group [objects_of [lindex $arguments [incr index]]]
        } elseif {$word eq "-name"} {
            incr index
        } else {
            lappend flags $word
        }
    }
    if {$command eq "set_multicycle_path"} {
        incr multicycle_written
    }
    set value [lindex $flags end]
    set description "$command [join $flags]"
    dict for {key objects} $sides {
        if {$key eq "-group"} {
            foreach group $objects {
                append description " -group {[join [lmap object $group {join [lindex $object 1]}]]}"
            }
            continue
        }
        set kinds [dict create]
        foreach object $objects {
            dict lappend kinds [lindex $object 0] {*}[lindex $object 1]
        }
        dict for {kind names} $kinds {
            append description " $key $kind {[join $names]}"
        }
    }

    # Clock groups cut every path between groups
    if {$command eq "set_clock_groups"} {
        set reached 0
        foreach group [dict get $sides -group] {
            lassign [side_clocks $group] kind names
            incr reached [touches_synchronous $names]
        }
        if {$reached > 1} {
            lappend exception_lines "FAIL  $description"
            incr faults
        }
        continue
    }

    lassign [side_clocks [dict get $sides -from]] from_kind from_names
    lassign [side_clocks [dict get $sides -to]] to_kind to_names
    set from_synchronous [touches_synchronous $from_names]
    set to_synchronous   [touches_synchronous $to_names]
    if {$from_synchronous != $to_synchronous} {
        lappend crossing_lines "      $description"
    }
    if {!$from_synchronous || !$to_synchronous} continue

    # A port budget's exception (reset ports) is listed; one between
    # registers of the synchronous clocks takes their edge relation away
    if {$from_kind eq "ports" || $to_kind eq "ports"} {
        lappend port_lines "port  $description"
    } elseif {$command eq "set_multicycle_path"} {
        lappend exception_lines "mcp   $description"
        if {"-hold" ni $flags} {
            lappend setup_multicycles [list $from_names $to_names $value [expr {"-start" in $flags}]]
        }
    } else {
        lappend exception_lines "FAIL  $description"
        incr faults
    }
}

# ----------------------------------------------------------------------------
# Written reasons of multicycle paths
# ----------------------------------------------------------------------------

# A comment block right above the command, or right after it
set multicycle_lines {}
set multicycle_source 0
foreach file $sources {
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [string trim [lindex $lines $index]]
        if {![string match "set_multicycle_path*" $line]} continue
        incr multicycle_source
        set reason {}
        for {set above [expr {$index - 1}]} {$above >= 0} {incr above -1} {
            set text [string trim [lindex $lines $above]]
            if {[string match "set_multicycle_path*" $text] && ![llength $reason]} continue
            if {![string match "#*" $text]} break
            set reason [linsert $reason 0 [string trim [string range $text 1 end]]]
        }
        if {![llength $reason]} {
            for {set below [expr {$index + 1}]} {$below < [llength $lines]} {incr below} {
                set text [string trim [lindex $lines $below]]
                if {![string match "#*" $text]} break
                lappend reason [string trim [string range $text 1 end]]
            }
        }
        if {![llength $reason]} {
            lappend multicycle_lines "FAIL  [file tail $file]:[expr {$index + 1}]  $line  (no written reason)"
            incr faults
        } else {
            lappend multicycle_lines "      [file tail $file]:[expr {$index + 1}]  $line  reason: [join $reason { }]"
        }
    }
}
if {$multicycle_written != $multicycle_source} {
    verdict $check FAIL "$multicycle_written multicycle paths held by the timer, $multicycle_source commands found in [join $sources {, }]"
}

# ----------------------------------------------------------------------------
# Setup relations
# ----------------------------------------------------------------------------

proc clock_time {value} {
    return [sta::time_sta_ui $value]
}

# Smallest distance from a launch edge to the next capture edge over the
# clocks' common period, from their waveforms
proc edge_distance {launch launch_edge capture capture_edge} {
    set launch_clock  [sta::find_clock $launch]
    set capture_clock [sta::find_clock $capture]
    set launch_period  [clock_time [$launch_clock period]]
    set capture_period [clock_time [$capture_clock period]]
    set launch_start  [clock_time [lindex [$launch_clock waveform] [expr {$launch_edge eq "^" ? 0 : 1}]]]
    set capture_start [clock_time [lindex [$capture_clock waveform] [expr {$capture_edge eq "^" ? 0 : 1}]]]
    set window [expr {16 * max($launch_period, $capture_period)}]
    set nearest ""
    for {set time $launch_start} {$time < $window} {set time [expr {$time + $launch_period}]} {
        set cycles [expr {floor(($time - $capture_start) / $capture_period) + 1}]
        set next [expr {$capture_start + $cycles * $capture_period}]
        if {$next <= $time + 1e-4} {
            set next [expr {$next + $capture_period}]
        }
        set distance [expr {$next - $time}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    return $nearest
}

# Launch and capture edge times of one path as the timer reports them
proc path_relation {path_end} {
    sta::set_report_path_format full
    sta::set_report_path_digits 4
    sta::redirect_string_begin
    sta::report_path_end $path_end
    set text [sta::redirect_string_end]
    set times {}
    set arrived 0
    foreach line [split $text "\n"] {
        if {[string match "*data arrival time*" $line]} {
            set arrived 1
        }
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)} $line -> delay time name edge]} {
            if {[llength $times] == 0 || ($arrived && [llength $times] == 1)} {
                lappend times $time
            }
        }
    }
    if {[llength $times] != 2} {
        return ""
    }
    return [expr {[lindex $times 1] - [lindex $times 0]}]
}

set relation_lines {}
foreach launch $synchronous_clocks {
    foreach capture $synchronous_clocks {
        set path_ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                           -path_delay max -group_path_count 10000000 -endpoint_path_count 1]
        if {![llength $path_ends]} {
            lappend relation_lines [format "%-20s %-20s %-8s %-16s %6s %9s %9s %9s  %s" \
                                        $launch $capture - - 0 - - - "no path"]
            continue
        }

        # Endpoints by kind of start, launch edge, check and capture edge;
        # one path of each kind is reported and stands for the rest
        set kinds [dict create]
        foreach path_end $path_ends {
            set start [[$path_end path] start_path]
            if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) } [$start tag] -> clock launch_edge]} {
                verdict $check FAIL "path tag not parsed: [$start tag]"
            }
            set start_kind [expr {[[$start pin] is_top_level_port] ? "port" : "register"}]
            set role [string map {" " _} [$path_end check_role]]
            if {[$path_end is_path_delay]} {
                set role path_delay
            }
            set capture_edge [[$path_end target_clk_edge] transition]
            set key [list $start_kind $launch_edge $role $capture_edge]
            if {![dict exists $kinds $key]} {
                dict set kinds $key [list 0 $path_end]
            }
            dict set kinds $key [list [expr {[lindex [dict get $kinds $key] 0] + 1}] [lindex [dict get $kinds $key] 1]]
        }

        set faster [expr {min([clock_time [[sta::find_clock $launch] period]], \
                              [clock_time [[sta::find_clock $capture] period]])}]
        dict for {key value} $kinds {
            lassign $key start_kind launch_edge role capture_edge
            lassign $value count path_end
            set real [edge_distance $launch $launch_edge $capture $capture_edge]
            # A bound on an asynchronous port (the resets) is the port's own
            # rule; between registers it takes the edge relation away
            if {$role eq "path_delay"} {
                set result "ok, port bound"
                if {$start_kind ne "port"} {
                    set result "FAIL bounded, not timed at the edges"
                    incr faults
                }
                lappend relation_lines [format "%-20s %-20s %-8s %-16s %6d %9s %9.4f %9.4f  %s" \
                                            $launch $capture $start_kind "$launch_edge$role$capture_edge" \
                                            $count - $real $faster $result]
                continue
            }
            set timed [path_relation $path_end]
            if {$timed eq ""} {
                verdict $check FAIL "$launch to $capture: report of a path not parsed"
            }
            # A multicycle path moves the capture edge by whole periods
            set expected $real
            set result ok
            foreach multicycle $setup_multicycles {
                lassign $multicycle from_names to_names multiplier from_start
                if {$launch ni $from_names || $capture ni $to_names} continue
                set moved [clock_time [[sta::find_clock [expr {$from_start ? $launch : $capture}]] period]]
                set expected [expr {$real + ($multiplier - 1) * $moved}]
                set result "ok, multicycle $multiplier"
            }
            if {abs($timed - $expected) > 1e-3} {
                set result "FAIL timed apart from the edges"
                incr faults
            } elseif {$launch_edge ne "^" || $capture_edge ne "^"} {
                append result ", falling edge"
            } elseif {abs($real - $faster) > 1e-3} {
                set result "FAIL edges apart by other than the faster period"
                incr faults
            }
            lappend relation_lines [format "%-20s %-20s %-8s %-16s %6d %9.4f %9.4f %9.4f  %s" \
                                        $launch $capture $start_kind "$launch_edge$role$capture_edge" \
                                        $count $timed $real $faster $result]
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set out [open $prefix.txt w]
puts $out "edge relations of [expr {$flat ? {cell_search, flat} : $level}], mode $mode"
puts $out "constraints [join [lmap file $sources {file tail $file}] {, }]"
puts $out ""
puts $out [format "%-20s %10s %-22s" clock period_ns waveform_ns]
foreach name [lsort $clocks] {
    set clock [sta::find_clock $name]
    puts $out [format "%-20s %10.4f %-22s" $name [clock_time [$clock period]] \
                   [lmap time [$clock waveform] {format %.4f [clock_time $time]}]]
}
puts $out ""
puts $out "Setup relations among [join $synchronous {, }]: the timer's capture edge less"
puts $out "its launch edge, the real edge distance and the faster clock's period"
puts $out ""
puts $out [format "%-20s %-20s %-8s %-16s %6s %9s %9s %9s  %s" \
               launch capture start edge_check ends timed_ns real_ns faster_ns result]
puts $out [join $relation_lines "\n"]
puts $out ""
puts $out "Exceptions between registers of these clocks"
puts $out [expr {[llength $exception_lines] ? [join $exception_lines "\n"] : "none"}]
puts $out ""
puts $out "Exceptions between these clocks and asynchronous ones"
puts $out [expr {[llength $crossing_lines] ? [join $crossing_lines "\n"] : "none"}]
puts $out ""
puts $out "Exceptions on port paths of these clocks"
puts $out [expr {[llength $port_lines] ? [join $port_lines "\n"] : "none"}]
puts $out ""
puts $out "Multicycle paths and their written reasons"
puts $out [expr {[llength $multicycle_lines] ? [join $multicycle_lines "\n"] : "none"}]
close $out
puts [read [open $prefix.txt]]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {![llength $synchronous_clocks]} {
    puts "$check $level $mode: REPORTED, no synchronous clock in $mode"
    exit 0
}
foreach name $synchronous {
    if {[lsearch -exact [lmap clock $synchronous_clocks {family $clock}] $name] < 0} {
        verdict $check FAIL "$name is not defined"
    }
}
set figures "[llength $relation_lines] relations, [llength $exception_lines] exceptions between registers, [llength $multicycle_lines] multicycle paths, [expr {[clock seconds] - $started}] s"
if {$faults} {
    verdict $check FAIL "$faults faults; $figures"
}
verdict $check PASS $figures
