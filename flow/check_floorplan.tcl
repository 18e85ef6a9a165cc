# ============================================================================
# check_floorplan.tcl - placed design against floorplan and scan targets
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] utilization.tcl]

# The placed database, or another one named in FLOW_CHECK_DB
set database $build_dir/place.odb
if {[info exists ::env(FLOW_CHECK_DB)]} {
    set database $::env(FLOW_CHECK_DB)
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]

# Each failure names its item, which a row of tb/pending can list as
# floorplan:LEVEL:ITEM
set failures {}
proc fail {item message} {
    global failures
    puts "FAIL $item: $message"
    lappend failures $item
}
proc pass {message} {
    puts "ok   $message"
}
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set die [$block getDieArea]
lassign [die_size] die_width die_height
if {abs([um [$die dx]] - $die_width) > 0.01 || abs([um [$die dy]] - $die_height) > 0.01} {
    fail outline [format "die %.2f x %.2f um, settings %.2f x %.2f" [um [$die dx]] [um [$die dy]] $die_width $die_height]
} else {
    pass [format "die %.2f x %.2f um" $die_width $die_height]
}

# Cells over the core less what the macros, their halos and the hard
# placement blockages block, as the specification defines it for the routed
# layout. Cells grow by FLOW_CHECK_GROWTH percent from placement to routing
# (the clock tree and repair), so a placed database is judged with that
# growth; the Makefile gives it, and without it the item cannot be judged.
if {![info exists ::env(FLOW_CHECK_GROWTH)] || ![string is double -strict $::env(FLOW_CHECK_GROWTH)]} {
    fail utilization "no growth allowance in FLOW_CHECK_GROWTH"
} elseif {[catch {core_use $block $sram_halo} use]} {
    fail utilization $use
} elseif {[dict get $use free] <= 0 || [dict get $use cell_count] == 0} {
    fail utilization "no free core or no cells"
} else {
    set growth      $::env(FLOW_CHECK_GROWTH)
    set utilization [utilization_of $use $growth]
    set figures [format "%.1f%% with %g%% growth (cells %.0f um2, measured %.1f%%; core %.0f um2 less %.0f blocked by macros, halos and blockages)" \
        $utilization $growth [dict get $use cells] [utilization_of $use 0.0] [dict get $use core] [dict get $use blocked]]
    if {$utilization > $utilization_max} {
        fail utilization [format "%s, above %.1f%%" $figures $utilization_max]
    } else {
        pass "utilization $figures"
    }
}

set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    fail placement "$unplaced instances not placed"
}

# ----------------------------------------------------------------------------
# Macros: inside the core, on grid, apart, fixed, pins facing their logic
# ----------------------------------------------------------------------------

foreach fault [macro_faults] {
    fail macros $fault
}
set macros [macro_instances]
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]

    # Signal pins against the four edges of the placed macro
    set side ""
    dict for {pattern wanted} $macro_facing {
        if {[string match $pattern [[$inst getMaster] getName]] || [string match $pattern $name]} {
            set side $wanted
            break
        }
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        lappend xs [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        lappend ys [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    }
    set distance [dict create \
        S [expr {[tcl::mathfunc::max {*}$ys] - [$box yMin]}] \
        N [expr {[$box yMax] - [tcl::mathfunc::min {*}$ys]}] \
        W [expr {[tcl::mathfunc::max {*}$xs] - [$box xMin]}] \
        E [expr {[$box xMax] - [tcl::mathfunc::min {*}$xs]}]]
    set facing [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
    if {$side eq ""} {
        fail macros "macro $name has no side in macro_facing"
    } elseif {$side in {R0 R90 R180 R270 MX MY MXR90 MYR90}} {
        if {[$inst getOrient] ne $side} {
            fail macros "macro $name is [$inst getOrient], settings $side"
        } else {
            pass "macro $name $side"
        }
    } elseif {$facing ne $side} {
        fail macros "macro $name ([$inst getOrient]) has its pins facing $facing, settings $side"
    } else {
        pass "macro $name [$inst getOrient], pins facing $side"
    }
}

# ----------------------------------------------------------------------------
# Keep-outs: no cell within a macro's halo
# ----------------------------------------------------------------------------

set halo [expr {round($sram_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            incr intruders
            if {$intruders <= 5} {
                fail keepouts "cell [$inst getName] within the halo of [$macro getName]"
            }
        }
    }
}
if {$intruders == 0} {
    pass "no cell within $sram_halo um of a macro"
} elseif {$intruders > 5} {
    fail keepouts "[expr {$intruders - 5}] more cells within a halo"
}

# ----------------------------------------------------------------------------
# Pins: side, range and layer
# ----------------------------------------------------------------------------

set signal_layer_names {}
set inside 0
foreach layer [$tech getLayers] {
    if {[$layer getName] eq [lindex $signal_layers 0]} {
        set inside 1
    }
    if {$inside && [$layer getType] eq "ROUTING"} {
        lappend signal_layer_names [$layer getName]
    }
    if {[$layer getName] eq [lindex $signal_layers 1]} {
        set inside 0
    }
}

refresh_pin_regions
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set type [$bterm getSigType]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$type in {POWER GROUND}} {
                if {$layer ne $supply_pin_layer} {
                    fail pins "supply pin $name on $layer, settings $supply_pin_layer"
                    incr misplaced
                }
                continue
            }
            if {$layer ni $signal_layer_names} {
                fail pins "pin $name on $layer, outside $signal_layers"
                incr misplaced
            }
            lassign [split [pin_region_of $name] :] edge range
            set on_edge [dict get [dict create \
                bottom [expr {[$box yMin] == [$die yMin]}] \
                top    [expr {[$box yMax] == [$die yMax]}] \
                left   [expr {[$box xMin] == [$die xMin]}] \
                right  [expr {[$box xMax] == [$die xMax]}]] $edge]
            if {!$on_edge} {
                fail pins "pin $name not on the $edge edge"
                incr misplaced
            } elseif {$range ne "*"} {
                lassign [split $range -] low high
                set along [expr {$edge in {bottom top} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
                if {[um $along] < $low || [um $along] > $high} {
                    fail pins "pin $name outside $edge $range"
                    incr misplaced
                }
            }
        }
    }
}
if {$misplaced == 0} {
    pass "[llength [$block getBTerms]] pins on their sides and layers"
}

# ----------------------------------------------------------------------------
# Routing layers: the flow's settings against the locked limits
# ----------------------------------------------------------------------------

set limits [read [open $project_dir/signoff/$level.limits.toml]]
if {![regexp {top_layer\s*=\s*"([^"]+)"} $limits -> top_layer] ||
    ![regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits -> top_supply_layer]} {
    fail layers "no routing layers in signoff/$level.limits.toml"
} else {
    if {[lindex $signal_layers 1] ne $top_layer} {
        fail layers "signal layers end on [lindex $signal_layers 1], limits say $top_layer"
    } else {
        pass "signal layers [join $signal_layers -], as the limits"
    }
    set grid_top [lindex $grid_layers end]
    if {[lsearch [lmap layer [$tech getLayers] {$layer getName}] $grid_top] >
        [lsearch [lmap layer [$tech getLayers] {$layer getName}] $top_supply_layer]} {
        fail layers "grid reaches $grid_top, above $top_supply_layer"
    }
}

# Supply wires only on the grid's layers
set stray {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            if {$layer ni $grid_layers && $layer ni $stray} {
                lappend stray $layer
            }
        }
    }
}
if {[llength $stray]} {
    fail layers "supply wires on $stray, outside the grid's layers $grid_layers"
} else {
    pass "supply wires on $grid_layers"
}

# ----------------------------------------------------------------------------
# Scan: every flop on a chain, one chain a clock root
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_chains.tcl]

set flops 0
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master]} {
        incr plain
    }
    if {[is_scan_flop $inst]} {
        incr flops
    }
}
if {$plain} {
    fail scan "$plain flops without scan"
}

# The next scan flop, or the scan_out port, behind a net and its buffers
proc scan_successor {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return [list flop [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
            set found [scan_successor [[$inst findITerm X] getNet]]
            if {[llength $found]} {
                return $found
            }
        }
    }
    return {}
}

set enable [[$block findBTerm scan_en] getNet]
set chained 0
for {set chain 0} {$chain < [llength $scan_chain_roots]} {incr chain} {
    set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last   ""
    set end    ""
    while {1} {
        lassign [scan_successor $net] kind item
        if {$kind ne "flop"} {
            set end $item
            break
        }
        incr length
        set last $item
        set root [clock_root $item]
        if {![root_on_chain $root $chain]} {
            fail scan "chain $chain reaches [$item getName] on clock root $root"
            break
        }
        if {[[$item findITerm SCE] getNet] ne $enable} {
            fail scan "[$item getName] scan enable not on scan_en"
        }
        set net [[$item findITerm Q] getNet]
        if {$length > $flops} {
            fail scan "chain $chain loops"
            break
        }
    }
    if {$end ne "scan_out\[$chain\]"} {
        fail scan "chain $chain does not reach scan_out\[$chain\] ($length flops)"
    } elseif {$last ne "" && [is_first_sync_stage $last]} {
        fail scan "chain $chain ends on synchronizer first stage [$last getName]"
    } else {
        pass "chain $chain: $length flops"
    }
    incr chained $length
}
if {$chained != $flops} {
    fail scan "$chained of $flops scan flops on chains"
} else {
    pass "all $flops scan flops on [llength $scan_chain_roots] chains"
}

# ----------------------------------------------------------------------------

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures ([join [lsort -unique $failures] {, }]) in $database"
    exit 1
}
puts "check_floorplan: $database meets the floorplan and scan targets"
