# ============================================================================
# clock_report.tcl - die-wide clock insertion and skew, flat design
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set check clock_report
set started [clock seconds]
load_flat_design $check
set prefix $output_dir/clocks_${mode}_$corner

# The specification's limits at the slow corner, for every sink of the
# three synchronous clocks at either level
set insertion_limit 5.1
set skew_limit      0.7
set balanced        {clk_core clk_div2 clk_div4}

# Insertion and skew are physical figures; the 5% derates belong to timing
# and would widen every spread by a tenth of the tree
unset_timing_derate

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Arrival of the active edge at every register and SRAM clock pin, from the
# clock port through each gate set; the same measure that the port budgets
# count from
set arrivals [::clock_arrival::latencies {}]
if {![dict size $arrivals]} {
    verdict $check FAIL "no clock reaches a register"
}

# A partition copy's clock is u_channelN/clk_div2: one family with the top's
proc family {clock} {
    return [lindex [split $clock /] end]
}
proc level_of {pin} {
    if {[regexp {^(u_channel\d+)/} [get_full_name $pin] -> instance]} {
        return $instance
    }
    return top
}

set sinks [open $prefix.sinks w]
puts $sinks [format "%-10s %-22s %9s  %s" level clock arrival_ns pin]
set groups [dict create]
dict for {clock pins} $arrivals {
    dict for {pin corners} $pins {
        if {[dict size $corners] != 1} {
            verdict $check FAIL "$clock at [get_full_name $pin]: [dict size $corners] corners in one session"
        }
        set time  [sta::time_sta_ui [lindex $corners 1]]
        set name  [get_full_name $pin]
        set level [level_of $pin]
        puts $sinks [format "%-10s %-22s %9.3f  %s" $level $clock $time $name]
        set entry [list $time $name]
        dict lappend groups "clock [family $clock]" $entry
        dict lappend groups "clock [family $clock] at $level" $entry
        if {[family $clock] in $balanced} {
            dict lappend groups balanced $entry
            dict lappend groups "balanced at $level" $entry
        }
    }
}
close $sinks

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc spread {entries} {
    set sorted [lsort -real -index 0 $entries]
    lassign [lindex $sorted 0] low low_pin
    lassign [lindex $sorted end] high high_pin
    set total 0.0
    foreach entry $entries {
        set total [expr {$total + [lindex $entry 0]}]
    }
    return [list [llength $entries] $low [expr {$total / [llength $entries]}] $high \
                [expr {$high - $low}] $low_pin $high_pin]
}

set out [open $prefix.txt w]
puts $out "clock arrivals of cell_search, flat, mode $mode, corner $corner, no derates"
puts $out "parasitics [expr {$estimate ? {estimated from placement (ESTIMATE)} : {extracted}}], propagated clocks"
puts $out ""
puts $out [format "%-30s %6s %9s %9s %9s %9s" group sinks min_ns mean_ns max_ns spread_ns]
foreach group [lsort [dict keys $groups]] {
    lassign [spread [dict get $groups $group]] count low mean high width
    puts $out [format "%-30s %6d %9.3f %9.3f %9.3f %9.3f" $group $count $low $mean $high $width]
}
puts $out ""

if {![dict exists $groups balanced]} {
    close $out
    puts [read [open $prefix.txt]]
    set others [lsort -unique [lmap key [dict keys $groups] {lindex $key 1}]]
    puts "$check $mode $corner: REPORTED, no synchronous clock in $mode, clocks [join $others {, }], [expr {[clock seconds] - $started}] s"
    exit 0
}

lassign [spread [dict get $groups balanced]] count low mean high width low_pin high_pin
foreach clock $balanced {
    if {![dict exists $groups "clock $clock"]} {
        verdict $check FAIL "$clock reaches no register"
    }
}
puts $out "earliest sink  [format %.3f $low] ns  $low_pin"
puts $out "latest sink    [format %.3f $high] ns  $high_pin"
puts $out "insertion      [format %.3f $high] ns, limit $insertion_limit ns"
puts $out "skew           [format %.3f $width] ns over clk_core, clk_div2 and clk_div4, limit $skew_limit ns"
close $out
puts [read [open $prefix.txt]]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set figures [format "insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f) over %d sinks, %d s" \
                 $high $insertion_limit $width $skew_limit $count [expr {[clock seconds] - $started}]]
if {$corner ne "slow"} {
    puts "$check $mode $corner: REPORTED, $figures; the limits bind at the slow corner"
    exit 0
}
if {$high > $insertion_limit || $width > $skew_limit} {
    verdict $check FAIL $figures
}
verdict $check PASS $figures
