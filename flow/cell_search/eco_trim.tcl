# ============================================================================
# eco_trim.tcl - partition clock pins trimmed by their drivers' size
# ============================================================================
#
# The pads of eco_balance.tcl come in steps of about 0.097 ns, so on
# release 1.0.2's first pass they left the partitions' clk_core pins at
# 2.020 to 2.094 ns, and with each partition's own derated spread the
# die-wide skew read 0.721 ns against 0.7. A smaller buffer driving a pin
# adds 0.01 to 0.09 ns there. Each size is tried on the routed wires, and
# the sizes that bring the four pins closest together are kept.
#
# Not in the build. It runs at commit 17f5890 (make cell_search-eco_trim,
# the final database taken from it). There it brought the pins within
# 0.019 ns, yet the die-wide skew rose to 0.745 ns: a weaker driver's slew
# at the pin delays the partition's own tree, by up to 0.09 ns behind
# sg13g2_buf_2, so the pin arrival is the wrong measure.

source [file join [file dirname [info script]] .. routing.tcl]

set corner slow
set source $::env(FLOW_SOURCE)
set target $::env(FLOW_TARGET)
load_routed_stage $source $corner func
set block [ord::get_db_block]
read_spef $build_dir/eco_spef_$source/${design_name}_$corner.spef

proc pin_arrival {name} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $name] vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise]
    if {[dict size $arrivals] != 1} {
        error "[dict size $arrivals] clocks at $name"
    }
    return [sta::time_sta_ui [lindex [dict values $arrivals] 0 1]]
}

set trim_sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}

# ----------------------------------------------------------------------------
# Arrival at each pin for each size of its driver
# ----------------------------------------------------------------------------

set pins {}
set drivers {}
set tables {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set pin [$inst getName]/clk_core
    set driver ""
    foreach iterm [[[$inst findITerm clk_core] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ni $trim_sizes} {
        error "$pin is not driven by one of $trim_sizes"
    }
    set original [[$driver getMaster] getName]
    set table {}
    foreach size $trim_sizes {
        replace_cell [$driver getName] $size
        lappend table [pin_arrival $pin]
    }
    replace_cell [$driver getName] $original
    puts "partition pin $pin, driver [$driver getName] ($original): [join [lmap size $trim_sizes time $table {format "%s %.3f" $size $time}] {, }]"
    lappend pins $pin
    lappend drivers [list [$driver getName] $original]
    lappend tables $table
}
if {[llength $pins] != 4} {
    error "[llength $pins] partition clock pins, not 4"
}

# Every combination of sizes; the smallest spread wins, then the fewest
# changed drivers
set best ""
set count [llength $trim_sizes]
for {set code 0} {$code < $count ** 4} {incr code} {
    set choice {}
    set times {}
    set changes 0
    for {set index 0} {$index < 4} {incr index} {
        set size [expr {($code / ($count ** $index)) % $count}]
        lappend choice $size
        lappend times [lindex $tables $index $size]
        if {[lindex $trim_sizes $size] ne [lindex $drivers $index 1]} {
            incr changes
        }
    }
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    set key [list [format %.4f $spread] $changes]
    if {$best eq "" || [lindex $key 0] < [lindex $best 0]
        || ([lindex $key 0] == [lindex $best 0] && $changes < [lindex $best 1])} {
        set best [list {*}$key $choice]
    }
}
set before_times [lmap table $tables driver $drivers {lindex $table [lsearch $trim_sizes [lindex $driver 1]]}]
puts [format "pin spread %.3f ns as routed, %.3f ns with the chosen sizes" \
    [expr {[tcl::mathfunc::max {*}$before_times] - [tcl::mathfunc::min {*}$before_times]}] [lindex $best 0]]

# Instances as routed: new and changed ones are found against this
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
set_route_adjustments
global_route -start_incremental
foreach driver $drivers size [lindex $best 2] {
    lassign $driver name original
    set master [lindex $trim_sizes $size]
    if {$master eq $original} continue
    puts "$name: $original to $master"
    replace_cell $name $master
}

# Only new and resized cells move in legalization
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend unchanged $inst
    }
}
detailed_placement
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets on a new, resized or moved cell lose their wires and are routed again
set touched {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend touched $net
        }
    }
}
set touched [lsort -unique $touched]
puts "ECO: $changed new or changed cells, [llength $touched] nets routed again"
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
connect_supplies
global_route -end_incremental

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

set route_arguments [list -output_drc $build_dir/${target}_drc.rpt -droute_end_iter $route_end_iteration -verbose 1]
detailed_route {*}$route_arguments

set round 1
while {[check_antennas -report_file $build_dir/${target}_antennas_$round.txt] && $round <= $antenna_rounds} {
    repair_antennas $antenna_diode -ratio_margin 10
    connect_supplies
    detailed_route {*}$route_arguments
    incr round
}
if {[check_antennas -report_file $build_dir/${target}_antennas.txt]} {
    puts "antenna violations left after the ECO: $build_dir/${target}_antennas.txt"
}
if {![design_is_routed]} {
    error "the ECO left unrouted nets"
}

filler_placement $fill_cells
check_placement -verbose
connect_supplies
require_supplies_connected

report_design_area
write_db $build_dir/$target.odb

# What is left, on the new routes, at sign-off's capacitance for the corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
foreach pin $pins {
    puts [format "partition pin %s after the ECO: %.3f ns" $pin [pin_arrival $pin]]
}
puts [format "worst hold slack %.3f ns at the slow corner" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts [format "worst setup slack %.3f ns at the slow corner" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
