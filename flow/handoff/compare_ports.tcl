# ============================================================================
# compare_ports.tcl - port slacks of the Liberty model against the level
# ============================================================================

# Runs in tclsh. For each mode and corner, three figures a port and side:
# the sign-off run's, the level's own on the hand-off SPEF, and the
# model's in its wrapper. The model must come within its class's tolerance
# of the level's own figure on every port that both time.

set project_dir [file normalize [file join [file dirname [info script]] .. ..]]
set handoff_dir $project_dir/build/handoff
set signoff_dir $project_dir/build/signoff-cell_search/timing
set corners     {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}

# Allowed model minus level, ns, by class of port:
#   output: an output on a port clock, where the model differs only by the
#     clock port's slew, which its scalar clock tree arcs leave out
#   forwarded: a port timed against rpt_clk, where the model loses the
#     credit for the clock path that the data and rpt_clk share inside
#   input: an input, whose setup and hold arcs are nominal (write_timing_model
#     reads no derate), so the model reads optimistic by up to 5% of the
#     path inside and of the capture clock's latency, which the level's own
#     worst path gives; the upper limit adds that to the one below
# Ports under their own set_max_delay -ignore_clock_latency are listed and
# not judged: a model's arcs count from the clock pin and cannot carry it.
set tolerance {
    output     {-0.10 0.10}
    forwarded  {-0.40 0.10}
    input      {-0.10 0.10}
}
if {[info exists ::env(HANDOFF_TOLERANCE)]} {
    set tolerance $::env(HANDOFF_TOLERANCE)
}

proc read_table {file} {
    if {![file exists $file]} {
        error "missing $file"
    }
    set channel [open $file]
    set header [split [gets $channel] \t]
    set rows {}
    while {[gets $channel line] >= 0} {
        set row {}
        foreach key $header value [split $line \t] {
            dict set row $key $value
        }
        dict set rows [dict get $row port] $row
    }
    close $channel
    return $rows
}

# Sign-off's slack at each output port, and at each input port the worst
# of the endpoints whose worst path starts there (the sign-off lists one
# path an endpoint, so an input's own worst can lie lower)
proc signoff_slacks {file ports} {
    if {![file exists $file]} {
        error "missing $file"
    }
    set slacks {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "slack"} continue
        lassign $fields - side role is_port slack endpoint startpoint
        if {$is_port eq "1" && [dict exists $ports $endpoint]} {
            set port $endpoint
        } elseif {[dict exists $ports $startpoint]} {
            set port $startpoint
        } else {
            continue
        }
        if {![dict exists $slacks $port $side] || $slack < [dict get $slacks $port $side]} {
            dict set slacks $port $side $slack
        }
    }
    close $channel
    return $slacks
}

proc value {table port key} {
    if {![dict exists $table $port $key]} {
        return -
    }
    return [dict get $table $port $key]
}

# Bounded ports and forwarded clocks, as the hand-off SDC of each mode names
# them
proc sdc_facts {file} {
    set channel [open $file]
    set bounded {}
    set forwarded {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^set_max_delay .*-from \[get_ports \{([^\}]*)\}\]} $line -> ports]} {
            lappend bounded {*}$ports
        }
        if {[regexp {^create_generated_clock -name (\S+) .*\[get_ports} $line -> clock]} {
            lappend forwarded $clock
        }
    }
    close $channel
    return [list $bounded $forwarded]
}

proc port_class {row bounded forwarded} {
    if {[dict get $row port] in $bounded} {
        return bounded
    }
    if {[dict get $row direction] eq "input"} {
        return input
    }
    foreach key {setup_launch setup_capture hold_launch hold_capture} {
        if {[dict get $row $key] in $forwarded} {
            return forwarded
        }
    }
    return [dict get $row direction]
}

set summary [open $handoff_dir/readback/compare.txt w]
puts $summary "Port slack of cell_search, ns: sign-off run, the level on the hand-off SPEF,"
puts $summary "and the Liberty model in its wrapper; worst slack of each class and the"
puts $summary "model's largest difference from the level (model minus level)."
puts $summary ""
puts $summary [format "%-6s %-16s %-5s %-10s %5s %8s %8s %8s %8s %8s %6s" \
    mode corner side class ports signoff level model min_diff max_diff result]
set failed 0
foreach mode {func shift} {
    set label [expr {$mode eq "func" ? "" : "${mode}_"}]
    lassign [sdc_facts $handoff_dir/sdc/cell_search_$mode.sdc] bounded forwarded
    foreach corner $corners {
        set level   [read_table $handoff_dir/timing/ports_cell_search_$label$corner.tsv]
        set model   [read_table $handoff_dir/readback/wrapper_sta_${mode}_$corner.tsv]
        set signoff [signoff_slacks $signoff_dir/$mode/$corner/sta.tsv $level]

        set table [open $handoff_dir/readback/ports_${mode}_$corner.tsv w]
        puts $table [join {port direction class side signoff_ns level_ns model_ns model_minus_level_ns} \t]
        set figures {}
        foreach {side column} {max setup_ns min hold_ns} {
            dict for {port row} $level {
                set class [port_class $row $bounded $forwarded]
                set level_slack [dict get $row $column]
                set model_slack [value $model $port $column]
                set signoff_slack [expr {[dict exists $signoff $port $side] ? [dict get $signoff $port $side] : "-"}]
                if {($model_slack eq "-") != ($level_slack eq "-")} {
                    puts "$mode $corner $port $side: timed by [expr {$model_slack eq "-" ? "the level alone" : "the model alone"}]"
                    set failed 1
                }
                set difference -
                if {$level_slack ne "-" && $model_slack ne "-"} {
                    set difference [format %.4f [expr {$model_slack - $level_slack}]]

                    # Excess over the class's upper limit; an input's limit
                    # grows with its own path and clock
                    set high [lindex [dict get $tolerance [expr {$class eq "bounded" ? "input" : $class}]] 1]
                    if {$class eq "input"} {
                        set prefix [expr {$side eq "max" ? "setup" : "hold"}]
                        set high [expr {$high + 0.05 * ([dict get $row ${prefix}_inside_ns] + [dict get $row ${prefix}_latency_ns])}]
                    }
                    dict lappend figures [list $side $class] [list $signoff_slack $level_slack $model_slack $difference \
                        [expr {$difference - $high}]]
                }
                puts $table [join [list $port [dict get $row direction] $class $side $signoff_slack $level_slack $model_slack $difference] \t]
            }
        }
        close $table

        foreach side {max min} {
            foreach class {output forwarded input bounded} {
                if {![dict exists $figures [list $side $class]]} continue
                set rows [dict get $figures [list $side $class]]
                set signoff_values [lmap row $rows { if {[lindex $row 0] eq "-"} continue; lindex $row 0 }]
                set worst_signoff [expr {[llength $signoff_values] ? [format %.3f [tcl::mathfunc::min {*}$signoff_values]] : "-"}]
                set worst_level [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
                set worst_model [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]]
                set low  [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 3}]]
                set high [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]]
                set excess [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 4}]]
                set result listed
                if {$class ne "bounded"} {
                    set allowed_low [lindex [dict get $tolerance $class] 0]
                    set result [expr {$low >= $allowed_low && $excess <= 0 ? "within" : "OUT"}]
                    if {$result eq "OUT"} {
                        set failed 1
                    }
                }
                puts $summary [format "%-6s %-16s %-5s %-10s %5d %8s %8.3f %8.3f %+8.3f %+8.3f %6s" \
                    $mode $corner [expr {$side eq "max" ? "setup" : "hold"}] $class [llength $rows] \
                    $worst_signoff $worst_level $worst_model $low $high $result]
            }
        }
    }
}
# OpenROAD, which read the LEF too, times the model as OpenSTA does
set road [read_table $handoff_dir/readback/wrapper_openroad_func_slow_1p08V_125C.tsv]
set alone [read_table $handoff_dir/readback/wrapper_sta_func_slow_1p08V_125C.tsv]
set apart 0
dict for {port row} $alone {
    foreach column {setup_ns hold_ns} {
        if {[value $road $port $column] ne [dict get $row $column]} {
            incr apart
        }
    }
}
if {$apart || [dict size $road] != [dict size $alone]} {
    set failed 1
}
puts $summary ""
puts $summary "OpenROAD against OpenSTA, func slow_1p08V_125C: [dict size $road] ports, $apart slacks apart"

set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts $summary ""
puts $summary "Tolerances (model minus level, ns): [join [lmap {class range} $tolerance {format "%s %s to %s" $class {*}$range}] {, }],"
puts $summary "inputs above that by 5% of their path inside and their capture clock's latency"
puts $summary "compare_ports: $verdict"
close $summary
puts [read [set channel [open $handoff_dir/readback/compare.txt]]]
close $channel
exit $failed
