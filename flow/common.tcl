# ============================================================================
# common.tcl - views, loading and checks shared by the flow stages
# ============================================================================

set project_dir  [file normalize [file join [file dirname [info script]] ..]]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Stage scripts run with the level in FLOW_LEVEL (channel or cell_search)
set level     $::env(FLOW_LEVEL)
set build_dir $project_dir/build/$level
if {[info exists ::env(FLOW_BUILD_DIR)]} {
    set build_dir $::env(FLOW_BUILD_DIR)
}
file mkdir $build_dir
source $project_dir/flow/$level/settings.tcl

# Corner names as the kit's Liberty files end
set corner_suffix(slow) slow_1p08V_125C
set corner_suffix(typ)  typ_1p20V_25C
set corner_suffix(fast) fast_1p32V_m40C
set sram_suffix(slow)   slow_1p08V_125C
set sram_suffix(typ)    typ_1p20V_25C
set sram_suffix(fast)   fast_1p32V_m55C

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

proc read_lefs {} {
    global platform_dir sram_dir sram_masters block_views
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    foreach master $sram_masters {
        read_lef $sram_dir/lef/$master.lef
    }
    foreach {name folder} $block_views {
        read_lef $folder/$name.lef
    }
}

# One corner per session unless several are asked for, since a session with
# several corners mixes their clock latencies
proc read_libraries {corners} {
    global platform_dir sram_dir sram_masters block_views corner_suffix sram_suffix
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        read_liberty {*}$scope $platform_dir/lib/sg13g2_stdcell_$corner_suffix($corner).lib
        foreach master $sram_masters {
            read_liberty {*}$scope $sram_dir/lib/${master}_$sram_suffix($corner).lib
        }
        foreach {name folder} $block_views {
            read_liberty {*}$scope $folder/${name}_$corner.lib
        }
    }
}

proc load_stage {stage {corners slow}} {
    global build_dir
    read_libraries $corners
    read_db $build_dir/$stage.odb
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Read an SDC whose every line reads cleanly: a query that matches nothing, a
# misspelt name or a stale one stops the stage instead of leaving a path
# unconstrained
proc read_sdc_strict {file} {
    utl::teeStringBegin
    set failed [catch {read_sdc $file} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "read_sdc $file: $message"
    }
    set warnings [lsearch -all -inline [split $log "\n"] {*WARNING STA-*}]
    if {[llength $warnings]} {
        error "read_sdc $file: [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
}

proc require_constrained {} {
    if {![check_setup -verbose]} {
        error "check_setup: unconstrained endpoints, missing clocks or loops"
    }
}

# Parasitics by layer as the platform sets them
proc set_parasitics_model {} {
    global platform_dir
    source $platform_dir/setRC.tcl
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Tracks on the cells' grid: 0.48 um across and 0.42 um up on Metal1 to Metal5
proc make_level_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc set_level_routing {} {
    global signal_layers route_adjustment
    set_routing_layers -signal [join $signal_layers -]
    set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pin region of each port, which the floorplan check holds the pins to; the
# first region whose patterns match a port takes it
# A level whose regions follow its macros computes them from the database
proc refresh_pin_regions {} {
    global pin_regions
    if {[info procs level_pin_regions] ne ""} {
        set pin_regions [level_pin_regions]
    }
}

proc pin_region_of {name} {
    global pin_regions
    foreach {region patterns} $pin_regions {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $region
            }
        }
    }
    error "port $name matches no pin region"
}

# Release 1.1 drops into release 1.0's slot, so every signal pin takes the
# layer and rectangle of release 1.0's LEF, from the table that the LEF check
# compares with; supply pins come from the grid
proc place_released_pins {table} {
    global level
    set shapes [dict create]
    set file [open $table]
    while {[gets $file line] >= 0} {
        if {[string match #* $line] || $line eq ""} continue
        lassign [split $line \t] row_level object name field value
        if {$row_level eq $level && $object eq "pin" && $field eq "shape"} {
            dict lappend shapes $name $value
        }
    }
    close $file
    set placed 0
    foreach port [get_ports *] {
        set name [get_name $port]
        if {$name in {VDD VSS}} continue
        if {![dict exists $shapes $name]} {
            error "port $name has no shape in $table"
        }
        set list [dict get $shapes $name]
        if {[llength $list] != 1} {
            error "port $name has [llength $list] shapes in $table"
        }
        lassign [lindex $list 0] layer x0 y0 x1 y1
        place_pin -pin_name $name -layer $layer -placed_status \
            -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        incr placed
    }
    puts "$placed pins placed as in $table"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

# Every supply pin of every instance is on VDD or VSS
proc require_supplies_connected {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $expected} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins not on their net, first: [lrange $open 0 4]"
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# Every macro fixed, inside the core, on the manufacturing grid and apart
# from the others; the list of faults, empty when all are legal
proc macro_faults {} {
    set block  [ord::get_db_block]
    set core   [$block getCoreArea]
    set grid   [[[ord::get_db] getTech] getManufacturingGrid]
    set macros [macro_instances]
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "macro $name outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "macro $name off the manufacturing grid"
        }
        foreach other $macros {
            if {[$other getId] <= [$inst getId]} continue
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "macro $name overlaps [$other getName]"
            }
        }
    }
    return $faults
}

proc require_legal_macros {} {
    set faults [macro_faults]
    if {[llength $faults]} {
        error "[llength $faults] illegal macros: [join $faults {; }]"
    }
}

# Edge of the master (S, N, W or E in R0) that holds the signal pins
proc pin_edge {master} {
    set xs {}
    set ys {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    set width  [$master getWidth]
    set height [$master getHeight]
    set distance [dict create \
        S [tcl::mathfunc::max {*}$ys] \
        N [expr {$height - [tcl::mathfunc::min {*}$ys]}] \
        W [tcl::mathfunc::max {*}$xs] \
        E [expr {$width - [tcl::mathfunc::min {*}$xs]}]]
    return [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
}

# Orientation that turns the master's pin edge to face the given side
proc orientation_facing {master side} {
    set edge [pin_edge $master]
    set turn [dict create \
        SS R0 SN MX NN R0 NS MX \
        WW R0 WE MY EE R0 EW MY]
    if {![dict exists $turn $edge$side]} {
        error "[$master getName]: pins on edge $edge cannot face $side"
    }
    return [dict get $turn $edge$side]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Worst and total negative setup slack of every clock, written to a file
proc report_clock_slack {file} {
    set out [open $file w]
    puts $out [format "%-10s %10s %10s %8s" clock wns_ns tns_ns failing]
    set names {}
    foreach clock [all_clocks] {
        lappend names [get_name $clock]
    }
    foreach clock [lsort $names] {
        set worst 1e9
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -to [get_clocks $clock] -path_delay max \
                          -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
            set slack [get_property $path slack]
            if {$slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        if {$worst == 1e9} {
            puts $out [format "%-10s %10s %10s %8s" $clock - - 0]
        } else {
            puts $out [format "%-10s %10.3f %10.3f %8d" $clock $worst $total $failing]
        }
    }
    close $out
}
