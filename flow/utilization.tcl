# ============================================================================
# utilization.tcl - cell area against the core that cells may use
# ============================================================================

# Area of the union of rectangles {x0 y0 x1 y1}, clipped to a box, by
# coordinate compression
proc union_area {rects clip} {
    lassign $clip cx0 cy0 cx1 cy1
    set clipped {}
    set xs [list $cx0 $cx1]
    set ys [list $cy0 $cy1]
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        set x0 [expr {max($x0, $cx0)}]
        set y0 [expr {max($y0, $cy0)}]
        set x1 [expr {min($x1, $cx1)}]
        set y1 [expr {min($y1, $cy1)}]
        if {$x0 >= $x1 || $y0 >= $y1} continue
        lappend clipped [list $x0 $y0 $x1 $y1]
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set xa [lindex $xs $i]
        set xb [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set ya [lindex $ys $j]
            set yb [lindex $ys [expr {$j + 1}]]
            foreach rect $clipped {
                lassign $rect x0 y0 x1 y1
                if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
                    set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
                    break
                }
            }
        }
    }
    return $area
}

# Areas of a block in um2. Macros, their halos and hard placement blockages
# block cells, an overlap counted once. Soft blockages keep out only global
# placement, so they stay free; the definition has no share for a partial
# blockage, so one is an error.
proc core_use {block halo} {
    set dbu  [expr {double([$block getDbUnitsPerMicron])}]
    set core [$block getCoreArea]
    set core_box [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
                       [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]

    set use [dict create core [expr {([$core dx] / $dbu) * ([$core dy] / $dbu)}] \
                 macros 0.0 macro_count 0 cells 0.0 cell_count 0 unplaced 0 \
                 soft 0.0 blockage_count 0 north_width 0.0 core_height [expr {[$core dy] / $dbu}]]

    # Macros and their halos, cells
    set keepouts {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {([$master getWidth] / $dbu) * ([$master getHeight] / $dbu)}]
        if {[$master isBlock]} {
            set box [$inst getBBox]
            dict set use macros [expr {[dict get $use macros] + $area}]
            dict incr use macro_count
            lappend keepouts [list [expr {[$box xMin] / $dbu - $halo}] [expr {[$box yMin] / $dbu - $halo}] \
                                   [expr {[$box xMax] / $dbu + $halo}] [expr {[$box yMax] / $dbu + $halo}]]
            continue
        }
        if {[$master getType] eq "CORE_SPACER"} continue
        dict set use cells [expr {[dict get $use cells] + $area}]
        dict incr use cell_count
        if {![$inst isPlaced]} {
            dict incr use unplaced
        }
    }

    # Blockages up to the north core edge grow with the outline's height
    set hard {}
    set soft {}
    set north {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set rect [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                       [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
        if {[$blockage isSoft]} {
            lappend soft $rect
            continue
        }
        if {[$blockage getMaxDensity] > 0.0} {
            error [format "partial placement blockage (%.0f%%) at %s" [$blockage getMaxDensity] $rect]
        }
        lappend hard $rect
        dict incr use blockage_count
        if {[$box yMax] >= [$core yMax]} {
            lappend north [list [lindex $rect 0] 0.0 [lindex $rect 2] 1.0]
        }
    }

    set kept    [union_area $keepouts $core_box]
    set blocked [union_area [concat $keepouts $hard] $core_box]
    dict set use keepouts  $kept
    dict set use halos     [expr {$kept - [dict get $use macros]}]
    dict set use blockages [expr {$blocked - $kept}]
    dict set use blocked   $blocked
    dict set use free      [expr {[dict get $use core] - $blocked}]
    dict set use soft      [expr {[union_area $soft $core_box]}]
    dict set use north_width [union_area $north [list [lindex $core_box 0] 0.0 [lindex $core_box 2] 1.0]]
    return $use
}

# Utilization in percent, with the cells grown by the given percentage
proc utilization_of {use growth} {
    return [expr {100.0 * [dict get $use cells] * (1.0 + $growth / 100.0) / [dict get $use free]}]
}
