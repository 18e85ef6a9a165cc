# ============================================================================
# port_slack.tcl - worst setup and hold path through each port
# ============================================================================

# Slack, launch clock, capture clock, delay from the port to the endpoint
# and the capture clock's latency of the worst path of one side (max or
# min) through a port; dashes where no path is timed
proc worst_port_path {port side} {
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
        set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    if {![llength $paths]} {
        return {- - - - -}
    }

    # One path a group (setup, recovery, output), so the worst is sought
    set path [lindex $paths 0]
    foreach other $paths {
        if {[get_property $other slack] < [get_property $path slack]} {
            set path $other
        }
    }
    set launch  [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    set inside  [expr {[$path data_arrival_time] - [[[$path path] start_path] arrival]}]
    return [list [format %.4f [get_property $path slack]] \
        [expr {$launch eq "" ? "-" : [get_name $launch]}] \
        [expr {$capture eq "" ? "-" : [get_name $capture]}] \
        [format %.4f [sta::time_sta_ui $inside]] \
        [format %.4f [sta::time_sta_ui [$path target_clk_delay]]]]
}

# One row a port, in name order
proc write_port_slacks {file} {
    set table [open $file w]
    puts $table [join {port direction setup_ns setup_launch setup_capture setup_inside_ns setup_latency_ns
                       hold_ns hold_launch hold_capture hold_inside_ns hold_latency_ns} \t]
    foreach port [lsort -dictionary [lmap port [get_ports *] {get_name $port}]] {
        set object [get_ports $port]
        if {[get_property $object direction] ni {input output}} continue
        puts $table [join [concat $port [get_property $object direction] \
            [worst_port_path $object max] [worst_port_path $object min]] \t]
    }
    close $table
}
