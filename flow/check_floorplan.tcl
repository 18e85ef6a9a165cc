# ============================================================================
# check_floorplan.tcl - placed design against floorplan and scan targets
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# The placed database, or another one named in FLOW_CHECK_DB
set database $build_dir/place.odb
if {[info exists ::env(FLOW_CHECK_DB)]} {
    set database $::env(FLOW_CHECK_DB)
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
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
    fail [format "die %.2f x %.2f um, settings %.2f x %.2f" [um [$die dx]] [um [$die dy]] $die_width $die_height]
} else {
    pass [format "die %.2f x %.2f um" $die_width $die_height]
}

set core       [$block getCoreArea]
set core_area  [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area  0.0
set macro_area 0.0
set unplaced   0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
if {$utilization > $utilization_max} {
    fail [format "utilization %.1f%%, above %.1f%%" $utilization $utilization_max]
} else {
    pass [format "utilization %.1f%% (cells %.0f um2, core less macros %.0f um2)" \
        $utilization $cell_area [expr {$core_area - $macro_area}]]
}
if {$unplaced} {
    fail "$unplaced instances not placed"
}

# ----------------------------------------------------------------------------
# Macros: inside the core, on grid, apart, fixed, pins facing their logic
# ----------------------------------------------------------------------------

foreach fault [macro_faults] {
    fail $fault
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
        fail "macro $name has no side in macro_facing"
    } elseif {$side in {R0 R90 R180 R270 MX MY MXR90 MYR90}} {
        if {[$inst getOrient] ne $side} {
            fail "macro $name is [$inst getOrient], settings $side"
        } else {
            pass "macro $name $side"
        }
    } elseif {$facing ne $side} {
        fail "macro $name ([$inst getOrient]) has its pins facing $facing, settings $side"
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
                fail "cell [$inst getName] within the halo of [$macro getName]"
            }
        }
    }
}
if {$intruders == 0} {
    pass "no cell within $sram_halo um of a macro"
} elseif {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells within a halo"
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
                    fail "supply pin $name on $layer, settings $supply_pin_layer"
                    incr misplaced
                }
                continue
            }
            if {$layer ni $signal_layer_names} {
                fail "pin $name on $layer, outside $signal_layers"
                incr misplaced
            }
            lassign [split [pin_region_of $name] :] edge range
            set on_edge [dict get [dict create \
                bottom [expr {[$box yMin] == [$die yMin]}] \
                top    [expr {[$box yMax] == [$die yMax]}] \
                left   [expr {[$box xMin] == [$die xMin]}] \
                right  [expr {[$box xMax] == [$die xMax]}]] $edge]
            if {!$on_edge} {
                fail "pin $name not on the $edge edge"
                incr misplaced
            } elseif {$range ne "*"} {
                lassign [split $range -] low high
                set along [expr {$edge in {bottom top} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
                if {[um $along] < $low || [um $along] > $high} {
                    fail "pin $name outside $edge $range"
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
    fail "no routing layers in signoff/$level.limits.toml"
} else {
    if {[lindex $signal_layers 1] ne $top_layer} {
        fail "signal layers end on [lindex $signal_layers 1], limits say $top_layer"
    } else {
        pass "signal layers [join $signal_layers -], as the limits"
    }
    set grid_top [lindex $grid_layers end]
    if {[lsearch [lmap layer [$tech getLayers] {$layer getName}] $grid_top] >
        [lsearch [lmap layer [$tech getLayers] {$layer getName}] $top_supply_layer]} {
        fail "grid reaches $grid_top, above $top_supply_layer"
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
    fail "supply wires on $stray, outside the grid's layers $grid_layers"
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
    fail "$plain flops without scan"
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
            fail "chain $chain reaches [$item getName] on clock root $root"
            break
        }
        if {[[$item findITerm SCE] getNet] ne $enable} {
            fail "[$item getName] scan enable not on scan_en"
        }
        set net [[$item findITerm Q] getNet]
        if {$length > $flops} {
            fail "chain $chain loops"
            break
        }
    }
    if {$end ne "scan_out\[$chain\]"} {
        fail "chain $chain does not reach scan_out\[$chain\] ($length flops)"
    } elseif {$last ne "" && [is_first_sync_stage $last]} {
        fail "chain $chain ends on synchronizer first stage [$last getName]"
    } else {
        pass "chain $chain: $length flops"
    }
    incr chained $length
}
if {$chained != $flops} {
    fail "$chained of $flops scan flops on chains"
} else {
    pass "all $flops scan flops on [llength $scan_chain_roots] chains"
}

# ----------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures failures in $database"
    exit 1
}
puts "check_floorplan: $database meets the floorplan and scan targets"
