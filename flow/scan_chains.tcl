# ============================================================================
# scan_chains.tcl - scan chain stitching, one chain for each clock root
# ============================================================================

# Settings: scan_chain_roots, one entry a chain, each a list of patterns
# matched against the name of the instance (or port) that drives the flops'
# clock net

# A clock gate inside a unit is no root of its own: the trace goes on from
# its clock input to the gate set or port behind it
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                return [$bterm getName]
            }
            return ""
        }
        set source [$driver getInst]
        set name   [$source getName]
        if {[[$source getMaster] getName] ne "sg13g2_slgcp_1" || [root_on_any_chain $name]} {
            return $name
        }
        set net [[$source findITerm CLK] getNet]
    }
    return ""
}

proc root_on_any_chain {root} {
    global scan_chain_roots
    for {set chain 0} {$chain < [llength $scan_chain_roots]} {incr chain} {
        if {[root_on_chain $root $chain]} {
            return 1
        }
    }
    return 0
}

proc root_on_chain {root chain} {
    global scan_chain_roots
    foreach pattern [lindex $scan_chain_roots $chain] {
        if {[string match $pattern $root]} {
            return 1
        }
    }
    return 0
}

proc is_scan_flop {inst} {
    return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}]
}

# Flops of each chain, keyed by chain number
proc chain_members {} {
    global scan_chain_roots
    set members [dict create]
    set loose {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_scan_flop $inst]} continue
        set root [clock_root $inst]
        set chain -1
        for {set index 0} {$index < [llength $scan_chain_roots]} {incr index} {
            if {[root_on_chain $root $index]} {
                set chain $index
                break
            }
        }
        if {$chain < 0} {
            lappend loose "[$inst getName] ($root)"
            continue
        }
        dict lappend members $chain $inst
    }
    if {[llength $loose]} {
        error "[llength $loose] scan flops on no chain's clock root, first: [lrange $loose 0 2]"
    }
    return $members
}

proc net_of_port {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc is_first_sync_stage {inst} {
    return [string match {*sync_stage\\\[0\\\]*} [$inst getName]]
}

# A synchronizer stage that another stage of the same synchronizer follows
# (sync_stage[k] where sync_stage[k+1] exists): its output may feed only
# that next stage, so it never ends a chain either
proc is_inner_sync_stage {inst} {
    if {[is_first_sync_stage $inst]} {
        return 1
    }
    set name [$inst getName]
    if {![regexp {^(.*sync_stage\\\[)([0-9]+)(\\\].*)$} $name -> head index tail]} {
        return 0
    }
    set next "$head[expr {$index + 1}]\\\]"
    foreach other [[ord::get_db_block] getInsts] {
        if {[string first $next [$other getName]] == 0} {
            return 1
        }
    }
    return 0
}

# Order along the flops' placement: vertical strips, down the first, up the
# next, so that a chain with an even strip count ends where it began
proc order_by_location {flops strip_width} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set strip [expr {int($x / $strip_width)}]
        set along [expr {$strip % 2 ? $y : -$y}]
        lappend keyed [list $strip $along [$inst getName] $inst]
    }
    set ordered {}
    foreach item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 $keyed]]] {
        lappend ordered [lindex $item 3]
    }
    return $ordered
}

proc order_by_name {flops} {
    set keyed {}
    foreach inst $flops {
        lappend keyed [list [$inst getName] $inst]
    }
    return [lmap item [lsort -index 0 $keyed] {lindex $item 1}]
}

# Connect scan enable, then each chain from scan_in[n] through SCD and Q to
# scan_out[n]; order is by_name or a strip width in um for by location
proc stitch_chains {order} {
    set block [ord::get_db_block]
    set enable [net_of_port scan_en]
    set members [chain_members]
    set dbu [$block getDbUnitsPerMicron]

    dict for {chain flops} $members {
        if {$order eq "by_name"} {
            set flops [order_by_name $flops]
        } else {
            set flops [order_by_location $flops [expr {int($order * $dbu)}]]
        }

        # No synchronizer stage but a synchronizer's last ends a chain: the
        # last flop that is not one moves to the end
        for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
            if {![is_inner_sync_stage [lindex $flops $index]]} {
                break
            }
        }
        if {$index < 0} {
            error "chain $chain holds only synchronizer stages that feed another"
        }
        set last  [lindex $flops $index]
        set flops [concat [lreplace $flops $index $index] [list $last]]

        set previous [net_of_port "scan_in\[$chain\]"]
        foreach inst $flops {
            [$inst findITerm SCE] disconnect
            [$inst findITerm SCE] connect $enable
            [$inst findITerm SCD] disconnect
            [$inst findITerm SCD] connect $previous
            set previous [[$inst findITerm Q] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
                [$inst findITerm Q] connect $previous
            }
        }

        # The last flop's output joins the scan_out port
        set out [$block findBTerm "scan_out\[$chain\]"]
        set old [$out getNet]
        $out disconnect
        $out connect $previous
        if {$old ne "NULL" && $old ne $previous} {
            release_net $old
        }
        puts [format "chain %d: %d flops, %s to %s" $chain [llength $flops] \
            [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    }
}

# A net left with only a tie cell or nothing loses both
proc release_net {net} {
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}
