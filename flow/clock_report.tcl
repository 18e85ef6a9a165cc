# ============================================================================
# clock_report.tcl - die-wide clock insertion and skew, with derates
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set check clock_report
set started [clock seconds]

# The specification's limits at the slow corner, in both modes. A test may
# tighten them, never loosen them.
set insertion_limit 5.1
set skew_limit      0.7
foreach {name variable} {CLOCK_INSERTION_LIMIT insertion_limit CLOCK_SKEW_LIMIT skew_limit} {
    if {![info exists ::env($name)]} continue
    if {![string is double -strict $::env($name)] || $::env($name) > [set $variable]} {
        verdict $check FAIL "$name=$::env($name) is not a limit at or below [set $variable] ns"
    }
    set $variable $::env($name)
}
set balanced {clk_core clk_div2 clk_div4}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The partition alone (CLOCK_LEVEL=channel) when the top has no database
# yet, timed by its own SDC. Its arrivals count from its own clock ports, so
# a miss there is a die-wide miss and a figure within the limits decides
# nothing.
proc load_partition {check} {
    global platform_dir sram_dir corner_suffix sram_suffix corner mode project_dir
    global partition_dir spef_suffix
    set settings [interp create]
    $settings eval [list set project_dir $project_dir]
    $settings eval [list source $project_dir/flow/channel/settings.tcl]
    set srams [$settings eval {set sram_masters}]
    set sdc   [$settings eval [list set sdc_file($mode)]]
    interp delete $settings

    set libraries [list $platform_dir/lib/sg13g2_stdcell_$corner_suffix($corner).lib]
    foreach master $srams {
        lappend libraries $sram_dir/lib/${master}_$sram_suffix($corner).lib
    }
    set netlist $partition_dir/channel.v
    set spef    $partition_dir/channel$spef_suffix
    foreach file [concat $libraries [list $netlist $spef]] {
        require_file $check $file
    }
    foreach library $libraries {
        read_liberty $library
    }
    strict $check "netlist" {
        read_verilog $netlist
        link_design channel
    }
    strict $check "parasitics" {
        read_spef $spef
    }
    set ::clock_tree_built 1
    strict $check "constraints" {
        read_sdc $project_dir/$sdc
    }
    strict $check "parasitics" {
        read_spef $spef
    }
    set_propagated_clock [all_clocks]

    set annotation [strict $check "annotation" {
        report_parasitic_annotation -report_unannotated
    }]
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
              $annotation -> count listed partial]} {
        verdict $check FAIL "parasitic annotation report not parsed"
    }
    set missing [lmap name [split [string trim $listed] "\n"] {
        if {![driven_loads [string trim $name]]} continue
        string trim $name
    }]
    if {[llength $missing] || $partial > 0} {
        verdict $check FAIL "[llength $missing] drivers without parasitics, $partial partly without"
    }
    puts "partition alone: channel, $mode, $corner, [file tail $spef]"
}

set level flat
if {[info exists ::env(CLOCK_LEVEL)]} {
    set level $::env(CLOCK_LEVEL)
}
switch -- $level {
    flat    { set check "clock_report cell_search"; load_flat_design $check }
    channel { set check "clock_report channel"; load_partition $check }
    default { verdict $check FAIL "CLOCK_LEVEL=$level, neither flat nor channel" }
}
set prefix $output_dir/clocks_[expr {$level eq {flat} ? {} : "${level}_"}]${mode}_$corner

# ----------------------------------------------------------------------------
# Clock paths
# ----------------------------------------------------------------------------

# Latest (max) or earliest (min) latency at a pin for one transition, of
# each propagated clock and its source edge: {{clock edge} {seconds path}}
proc clock_paths {pin transition side} {
    global check
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} continue
        if {$kind eq "ideal"} {
            verdict $check FAIL "$clock is ideal at [get_full_name $pin]"
        }
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
        set key [list $clock $mark]
        if {![dict exists $found $key] ||
            ($side eq "max" ? $time > [lindex [dict get $found $key] 0] : $time < [lindex [dict get $found $key] 0])} {
            dict set found $key [list $time $path]
        }
    }
    $paths finish
    return $found
}

# Transition at a cell input that gives the transition at its output
proc input_transition {input output transition} {
    set edges [[lindex [$input vertices] 0] out_edge_iterator]
    set found ""
    while {[$edges has_next] && $found eq ""} {
        set edge [$edges next]
        if {[$edge to_pin] ne $output || [$edge role] ne "combinational"} continue
        foreach arc [$edge timing_arcs] {
            if {[$arc to_edge_name] eq $transition} {
                set found [$arc from_edge_name]
                break
            }
        }
    }
    $edges finish
    return $found
}

# Clock input of the cell whose output is a generated clock's source, with
# the master clock's transition there
proc master_input {source transition} {
    set edges [[lindex [$source vertices] 0] in_edge_iterator]
    set found {}
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ne "combinational"} continue
        set input [$edge from_pin]
        set before [input_transition $input $source $transition]
        if {$before ne "" && [dict size [clock_paths $input $before max]]} {
            lappend found [list $input $before]
        }
    }
    $edges finish
    return $found
}

# ----------------------------------------------------------------------------
# Tree of the clock network
# ----------------------------------------------------------------------------

# A node is a pin with its transition and clock. Each node keeps its parent
# (empty at a port), its latest and earliest latency, and the pin. A sink's
# clock path is walked back until it meets a node already known; a
# generated clock's path starts at its source, so the walk goes on from the
# cell input that carries the master clock.
array set parent {}
array set late   {}
array set early  {}
array set node_pin {}

proc add_node {node pin transition clock mark} {
    global late early node_pin check
    set latest   [clock_paths $pin $transition max]
    set earliest [clock_paths $pin $transition min]
    set key [list $clock $mark]
    if {![dict exists $latest $key] || ![dict exists $earliest $key]} {
        verdict $check FAIL "no $clock arrival at [get_full_name $pin] ($transition)"
    }
    set late($node)     [lindex [dict get $latest $key] 0]
    set early($node)    [lindex [dict get $earliest $key] 0]
    set node_pin($node) [get_full_name $pin]
}

proc link_node {child node} {
    global parent check
    if {[info exists parent($child)] && $parent($child) ne $node} {
        verdict $check FAIL "clock network is not a tree at $child: $parent($child) and $node"
    }
    set parent($child) $node
}

proc walk_back {child path transition clock mark} {
    global parent check
    set pins [$path pins]
    for {set index 1} {$index < [llength $pins]} {incr index} {
        set pin  [lindex $pins $index]
        set next [lindex $pins [expr {$index - 1}]]
        if {[$pin instance] eq [$next instance] && ![$pin is_top_level_port]} {
            set transition [input_transition $pin $next $transition]
            if {$transition eq ""} {
                verdict $check FAIL "no arc from [get_full_name $pin] to [get_full_name $next]"
            }
        }
        set node [list [get_full_name $pin] $transition $clock]
        set known [info exists parent($node)]
        if {!$known} {
            add_node $node $pin $transition $clock $mark
        }
        link_node $child $node
        if {$known} {
            return
        }
        set child $node
    }

    # The path's start: a port, or a generated clock's source
    set start [lindex $pins end]
    if {[$start is_top_level_port]} {
        set parent($child) ""
        return
    }
    set inputs [master_input $start $transition]
    if {[llength $inputs] != 1} {
        verdict $check FAIL "[llength $inputs] clock inputs behind [get_full_name $start]"
    }
    lassign [lindex $inputs 0] input before
    set masters [clock_paths $input $before max]
    if {[dict size $masters] != 1} {
        verdict $check FAIL "[dict size $masters] clocks at [get_full_name $input]"
    }
    lassign [lindex [dict keys $masters] 0] master master_mark
    set node [list [get_full_name $input] $before $master]
    set known [info exists parent($node)]
    if {!$known} {
        add_node $node $input $before $master $master_mark
    }
    link_node $child $node
    if {!$known} {
        walk_back $node [lindex [dict get $masters [list $master $master_mark]] 1] $before $master $master_mark
    }
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Every register and SRAM clock pin at its active edge; clock gates are no
# sinks
proc level_of {name} {
    global level
    if {$level ne "flat"} {
        return $level
    }
    if {[regexp {^(u_channel\d+)/} $name -> instance]} {
        return $instance
    }
    return top
}

set sinks {}
sta::worst_slack_cmd max
foreach pin [sta::all_registers -clock_pins] {
    set transition [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
    if {$transition eq ""} continue
    set earliest [clock_paths $pin $transition min]
    dict for {key entry} [clock_paths $pin $transition max] {
        lassign $key clock mark
        lassign $entry time path
        if {![dict exists $earliest $key]} {
            verdict $check FAIL "no early $clock arrival at [get_full_name $pin]"
        }
        set node [list [get_full_name $pin] $transition $clock]
        set late($node)     $time
        set early($node)    [lindex [dict get $earliest $key] 0]
        set node_pin($node) [get_full_name $pin]
        walk_back $node $path $transition $clock $mark
        lappend sinks $node
    }
}
if {![llength $sinks]} {
    verdict $check FAIL "no clock reaches a register"
}

# Depth, root port and clock mux of every node, from the root down
array set depth {}
array set root  {}
array set muxed {}
proc describe {node} {
    global depth root muxed parent node_pin
    set chain {}
    while {![info exists depth($node)]} {
        lappend chain $node
        if {$parent($node) eq ""} break
        set node $parent($node)
    }
    foreach member [lreverse $chain] {
        set above $parent($member)
        set here [string match *_clock_mux/* $node_pin($member)]
        if {$above eq ""} {
            set depth($member) 0
            set root($member)  $node_pin($member)
            set muxed($member) $here
        } else {
            set depth($member) [expr {$depth($above) + 1}]
            set root($member)  $root($above)
            set muxed($member) [expr {$muxed($above) || $here}]
        }
    }
}
foreach node [array names parent] {
    describe $node
}

# The three synchronous clocks: every sink reached from the clk_core port
# through no clock mux (in shift that takes test_clk there)
set synchronous {}
array set is_synchronous {}
foreach node $sinks {
    set is_synchronous($node) [expr {$root($node) eq "clk_core" && !$muxed($node)}]
    if {$is_synchronous($node)} {
        lappend synchronous $node
        set family [lindex [split [lindex $node 2] /] end]
        if {$mode eq "func" && $family ni $balanced} {
            verdict $check FAIL "[lindex $node 0] on $family from clk_core, not one of $balanced"
        }
    }
}

# ----------------------------------------------------------------------------
# Skew
# ----------------------------------------------------------------------------

# Largest late arrival at one sink less the early arrival at another, less
# the pessimism that the timer removes on their shared path (late less early
# at their last common node). Bottom-up over the tree, each node keeps the
# two latest and the two earliest children, and its best pair comes from
# two different ones. Returns {ns launch capture common}.
proc skew_of {members} {
    global parent depth late early
    array set inside {}
    foreach node $members {
        while {$node ne "" && ![info exists inside($node)]} {
            set inside($node) 1
            set node $parent($node)
        }
    }
    set order [lsort -integer -decreasing -index 1 [lmap node [array names inside] {list $node $depth($node)}]]
    lappend order [list "" -1]

    array set latest   {}
    array set earliest {}
    foreach node $members {
        set latest($node)   [list [list $late($node) self $node]]
        set earliest($node) [list [list $early($node) self $node]]
    }
    set best [list 0.0 "" "" ""]
    foreach entry $order {
        set node [lindex $entry 0]
        set credit [expr {$node eq "" ? 0.0 : $late($node) - $early($node)}]
        foreach first $latest($node) {
            foreach second $earliest($node) {
                if {[lindex $first 1] eq [lindex $second 1]} continue
                set value [expr {[lindex $first 0] - [lindex $second 0] - $credit}]
                if {$value > [lindex $best 0]} {
                    set best [list $value [lindex $first 2] [lindex $second 2] $node]
                }
            }
        }
        if {$node eq ""} break
        set up $parent($node)
        lassign [lindex $latest($node) 0] time - sink
        lappend latest($up) [list $time $node $sink]
        set latest($up) [lrange [lsort -real -decreasing -index 0 $latest($up)] 0 1]
        lassign [lindex $earliest($node) 0] time - sink
        lappend earliest($up) [list $time $node $sink]
        set earliest($up) [lrange [lsort -real -increasing -index 0 $earliest($up)] 0 1]
    }
    return [list [sta::time_sta_ui [lindex $best 0]] {*}[lrange $best 1 end]]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

proc ns {seconds} {
    return [sta::time_sta_ui $seconds]
}

set out [open $prefix.sinks w]
puts $out [format "%-10s %-22s %4s %9s %9s  %s" level clock sync early_ns late_ns pin]
set groups [dict create]
foreach node $sinks {
    lassign $node name transition clock
    set family [lindex [split $clock /] end]
    set here   [level_of $name]
    set sync   $is_synchronous($node)
    puts $out [format "%-10s %-22s %4s %9.3f %9.3f  %s" $here $clock [expr {$sync ? "yes" : "no"}] \
        [ns $early($node)] [ns $late($node)] $name]
    dict lappend groups "every sink" $node
    dict lappend groups "clock $family" $node
    dict lappend groups "clock $family at $here" $node
    if {$sync} {
        dict lappend groups synchronous $node
        dict lappend groups "synchronous at $here" $node
    }
}
close $out

set out [open $prefix.txt w]
puts $out "clock arrivals of [expr {$level eq {flat} ? {cell_search, flat} : "$level alone"}], mode $mode, corner $corner, with the SDC's derates"
puts $out "parasitics [expr {$estimate ? {estimated from placement (ESTIMATE)} : {extracted}}], propagated clocks"
puts $out "skew: late arrival at one sink less early arrival at another, less the pessimism on their shared path"
puts $out ""
puts $out [format "%-30s %6s %10s %9s %9s" group sinks early_min late_max skew_ns]
foreach group [lsort [dict keys $groups]] {
    set members [dict get $groups $group]
    set lows  [lmap node $members {set early($node)}]
    set highs [lmap node $members {set late($node)}]
    puts $out [format "%-30s %6d %10.3f %9.3f %9.3f" $group [llength $members] \
        [ns [tcl::mathfunc::min {*}$lows]] [ns [tcl::mathfunc::max {*}$highs]] [lindex [skew_of $members] 0]]
}
puts $out ""

# Insertion over every sink of every clock; skew over the synchronous ones
set latest_sink [lindex [lsort -real -decreasing -index 1 [lmap node $sinks {list $node $late($node)}]] 0 0]
set insertion [ns $late($latest_sink)]
if {[llength $synchronous]} {
    lassign [skew_of $synchronous] skew launch capture common
} else {
    set skew 0.0
}
puts $out [format "insertion      %.3f ns at %s (%s), limit %.1f ns" $insertion [lindex $latest_sink 0] [lindex $latest_sink 2] $insertion_limit]
if {[llength $synchronous]} {
    puts $out [format "skew           %.3f ns over %d synchronous sinks, limit %.1f ns" $skew [llength $synchronous] $skew_limit]
    puts $out [format "  late         %.3f ns at %s" [ns $late($launch)] [lindex $launch 0]]
    puts $out [format "  early        %.3f ns at %s" [ns $early($capture)] [lindex $capture 0]]
    if {$common ne ""} {
        puts $out [format "  shared to    %s, pessimism %.3f ns removed" [lindex $common 0] [ns [expr {$late($common) - $early($common)}]]]
    } else {
        puts $out "  shared to    nothing"
    }
}
close $out
puts [read [open $prefix.txt]]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set seconds [expr {[clock seconds] - $started}]
if {![llength $synchronous]} {
    verdict $check FAIL "no sink of the synchronous clocks in $mode"
}
set insertion_ok [expr {$insertion <= $insertion_limit}]
set skew_ok      [expr {$skew <= $skew_limit}]
puts [format "%s insertion %.3f ns, limit %.1f ns" [expr {$insertion_ok ? "ok  " : "FAIL"}] $insertion $insertion_limit]
puts [format "%s skew      %.3f ns, limit %.1f ns" [expr {$skew_ok ? "ok  " : "FAIL"}] $skew $skew_limit]
set figures [format "insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f) over %d of %d sinks, with derates, %d s" \
                 $insertion $insertion_limit $skew $skew_limit [llength $synchronous] [llength $sinks] $seconds]
if {$corner ne "slow"} {
    puts "$check $mode $corner: REPORTED, $figures; the limits bind at the slow corner"
    exit 0
}
if {!$insertion_ok || !$skew_ok} {
    verdict $check FAIL $figures
}
if {$level ne "flat"} {
    puts "$check $mode $corner: REPORTED, $figures; the die-wide verdict needs the top"
    exit 0
}
verdict $check PASS $figures
