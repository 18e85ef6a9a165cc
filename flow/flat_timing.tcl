# ============================================================================
# flat_timing.tcl - flat setup and hold, one mode and corner
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set check flat_timing
set started [clock seconds]
load_flat_design $check
set prefix $output_dir/flat_${mode}_$corner

# ----------------------------------------------------------------------------
# Constrained
# ----------------------------------------------------------------------------

# Unconstrained endpoints, clocks missing at registers, loops and generated
# clocks that cannot reach their master
sta::redirect_string_begin
set constrained [check_setup -verbose]
set setup_log [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $setup_log -> unconstrained

# ----------------------------------------------------------------------------
# Slack by clock
# ----------------------------------------------------------------------------

# Worst and total negative slack over the endpoints that each clock
# captures; every failing endpoint goes to the list of misses
set misses {}
proc clock_slack {clock side} {
    global misses
    set worst ""
    set total 0.0
    set failing 0
    set ends 0
    foreach path [find_timing_paths -to [get_clocks $clock] -path_delay $side \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        incr ends
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
            lappend misses [format "%-5s %-22s %9.3f  %s" $side $clock $slack \
                                [get_full_name [get_property $path endpoint]]]
        }
    }
    return [list $ends $worst $total $failing]
}

set summary {}
set clock_lines {}
foreach side {max min} {
    set worst ""
    set total 0.0
    set failing 0
    set names {}
    foreach clock [all_clocks] {
        lappend names [get_name $clock]
    }
    foreach name [lsort $names] {
        lassign [clock_slack $name $side] ends clock_worst clock_total clock_failing
        if {$ends == 0} {
            lappend clock_lines [format "%-22s %-5s %7d %10s %10s %8d" $name $side 0 - - 0]
            continue
        }
        lappend clock_lines [format "%-22s %-5s %7d %10.3f %10.3f %8d" $name $side $ends \
                                 $clock_worst $clock_total $clock_failing]
        if {$worst eq "" || $clock_worst < $worst} {
            set worst $clock_worst
        }
        set total [expr {$total + $clock_total}]
        incr failing $clock_failing
    }
    if {$worst eq ""} {
        verdict $check FAIL "no path timed for $side"
    }
    dict set summary $side [list $worst $total $failing]
}

# ----------------------------------------------------------------------------
# Partition boundary
# ----------------------------------------------------------------------------

# Hold and setup through the partition pins that cross the die between the
# two levels' trees: control and resets in, energies out
set boundary_lines {}
foreach instance $partitions {
    foreach {group pattern} {ctl ctl_* rst {rst_core_n rst_div2_n rst_div4_n rst_adc_n} energy energy_*} {
        set pins {}
        foreach name $pattern {
            lappend pins {*}[get_pins $instance/$name]
        }
        set line [format "%-12s %-7s %5d" $instance $group [llength $pins]]
        foreach side {max min} {
            set path [find_timing_paths -through $pins -path_delay $side -group_path_count 1]
            if {[llength $path] == 0} {
                verdict $check FAIL "no $side path through $instance/$pattern"
            }
            append line [format " %10.3f" [get_property [lindex $path 0] slack]]
        }
        lappend boundary_lines $line
    }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

lassign [dict get $summary max] setup_worst setup_total setup_failing
lassign [dict get $summary min] hold_worst hold_total hold_failing

set out [open $prefix.txt w]
puts $out "flat timing of cell_search, mode $mode, corner $corner"
puts $out "parasitics [expr {$estimate ? {estimated from placement (ESTIMATE)} : {extracted}}], propagated clocks"
puts $out "top $top_dir, partition $partition_dir"
puts $out ""
puts $out [format "%-22s %-5s %7s %10s %10s %8s" clock check ends worst_ns total_ns failing]
puts $out [join $clock_lines "\n"]
puts $out ""
puts $out [format "%-22s %10s %10s %8s" all worst_ns total_ns failing]
puts $out [format "%-22s %10.3f %10.3f %8d" setup $setup_worst $setup_total $setup_failing]
puts $out [format "%-22s %10.3f %10.3f %8d" hold $hold_worst $hold_total $hold_failing]
puts $out ""
puts $out [format "%-12s %-7s %5s %10s %10s" partition pins count setup_ns hold_ns]
puts $out [join $boundary_lines "\n"]
puts $out ""
puts $out "check_setup: [expr {$constrained ? {clean} : {faults}}], $unconstrained unconstrained endpoints"
puts $out $setup_log
close $out

set out [open $prefix.misses w]
puts $out [format "%-5s %-22s %9s  %s" check clock slack_ns endpoint]
puts $out [join $misses "\n"]
close $out

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $prefix.paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $prefix.paths

puts [read [open $prefix.txt]]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set figures [format "setup %.3f ns (TNS %.3f, %d failing), hold %.3f ns (TNS %.3f, %d failing), %d unconstrained, %d s" \
                 $setup_worst $setup_total $setup_failing $hold_worst $hold_total $hold_failing \
                 $unconstrained [expr {[clock seconds] - $started}]]
if {!$constrained} {
    set warnings [lsearch -all -inline [split $setup_log "\n"] Warning*]
    append figures ", check_setup: [join $warnings {; }]"
}
if {$setup_worst < 0 || $hold_worst < 0 || $unconstrained > 0 || !$constrained} {
    verdict $check FAIL $figures
}
verdict $check PASS $figures
