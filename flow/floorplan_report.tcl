# ============================================================================
# floorplan_report.tcl - partition utilization, channel widths, derived outline
# ============================================================================

set project_dir [file normalize [file join [file dirname [info script]] ..]]

# Limits of the specification's floorplan section
set utilization_limit 52.0
set channel_limit     40.0
set aspect            1.5

# Outlines on the track grid, as both levels' die_size keep them
set grid_x 0.48
set grid_y 0.42

set channel_db $project_dir/build/channel/final/channel.odb
set top_db     $project_dir/build/cell_search/final/cell_search.odb
set growth     0.0
if {[info exists ::env(FLOOR_CHANNEL_DB)]} {
    set channel_db $::env(FLOOR_CHANNEL_DB)
}
if {[info exists ::env(FLOOR_TOP_DB)]} {
    set top_db $::env(FLOOR_TOP_DB)
}
if {[info exists ::env(FLOOR_GROWTH)]} {
    set growth $::env(FLOOR_GROWTH)
}

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}
proc pass {message} {
    puts "ok   $message"
}
proc verdict {} {
    global failures
    if {$failures} {
        puts "floorplan-report: FAIL ($failures failures)"
        exit 1
    }
    puts "floorplan-report: PASS"
    exit 0
}

# Each level's settings in an interpreter of its own, since both use the
# same variable names
proc read_settings {level} {
    global project_dir
    set settings [interp create]
    $settings eval [list set project_dir $project_dir]
    $settings eval [list source $project_dir/flow/$level/settings.tcl]
    return $settings
}

proc open_block {file} {
    if {![file readable $file]} {
        fail "no database $file"
        verdict
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        fail "no block in $file"
        verdict
    }
    return [$chip getBlock]
}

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

proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# ----------------------------------------------------------------------------
# Partition utilization
# ----------------------------------------------------------------------------

# Standard-cell area, fill aside, over the core less the union of the SRAMs
# and their halos inside it, as the specification derives its 52%
set channel_settings [read_settings channel]
set halo [$channel_settings eval {set sram_halo}]
lassign [$channel_settings eval {set core_margin}] margin_x margin_y

set block [open_block $channel_db]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_box [list [expr {[$core xMin] / $dbu}] [expr {[$core yMin] / $dbu}] \
                   [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]
set core_area [expr {([$core dx] / $dbu) * ([$core dy] / $dbu)}]

set cell_area  0.0
set cells      0
set unplaced   0
set macro_area 0.0
set keepouts   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {([$master getWidth] / $dbu) * ([$master getHeight] / $dbu)}]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set macro_area [expr {$macro_area + $area}]
        lappend keepouts [list [expr {[$box xMin] / $dbu - $halo}] [expr {[$box yMin] / $dbu - $halo}] \
                               [expr {[$box xMax] / $dbu + $halo}] [expr {[$box yMax] / $dbu + $halo}]]
        continue
    }
    if {[$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
set blocked   [union_area $keepouts $core_box]

# Placement blockages are the flow's choice, outside the definition
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                            [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
set blockage_area [expr {[union_area [concat $keepouts $blockages] $core_box] - $blocked}]
set halo_area [expr {$blocked - $macro_area}]
set free_area [expr {$core_area - $blocked}]

set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + ([$box dx] / $dbu) * ([$box dy] / $dbu)}]
}

puts "partition $channel_db"
puts [format "  outline          %10.2f x %.2f um" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
puts [format "  core             %10.0f um2" $core_area]
puts [format "  SRAMs            %10.0f um2 (%d)" $macro_area [llength $keepouts]]
puts [format "  halos in core    %10.0f um2 (%.1f um)" $halo_area $halo]
puts [format "  core less both   %10.0f um2" $free_area]
puts [format "  rows             %10.0f um2" $row_area]
puts [format "  other blockages  %10.0f um2 (counted as free core)" $blockage_area]
puts [format "  standard cells   %10.0f um2 (%d, fill aside)" $cell_area $cells]

if {$cells == 0 || $free_area <= 0} {
    fail "partition has no standard cells or no free core"
    verdict
}
if {$unplaced} {
    fail "$unplaced standard cells not placed"
}
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "  cells over rows  %10.1f %%" [expr {100.0 * $cell_area / $row_area}]]
if {$utilization > $utilization_limit} {
    fail [format "partition utilization %.1f%%, above %.1f%%" $utilization $utilization_limit]
} else {
    pass [format "partition utilization %.1f%%, at most %.1f%%" $utilization $utilization_limit]
}

# ----------------------------------------------------------------------------
# Outline from the measured area
# ----------------------------------------------------------------------------

# Rows at 52% for the cells and their growth, the SRAMs and their halos
# unchanged in a west column; the outline at 1:1.5 holds that core inside the
# level's core margins, on the placement grid
set grown      [expr {$cell_area * (1.0 + $growth / 100.0)}]
set needed     [expr {$grown / ($utilization_limit / 100.0) + $blocked}]

# (w - 2 mx) (1.5 w - 2 my) = needed
set qa $aspect
set qb [expr {-(2.0 * $margin_y + 2.0 * $aspect * $margin_x)}]
set qc [expr {4.0 * $margin_x * $margin_y - $needed}]
set outline_width  [snap_up [expr {(-$qb + sqrt($qb * $qb - 4.0 * $qa * $qc)) / (2.0 * $qa)}] $grid_x]
set outline_height [snap_up [expr {$aspect * $outline_width}] $grid_y]
set derived_core [expr {($outline_width - 2.0 * $margin_x) * ($outline_height - 2.0 * $margin_y)}]
set derived_utilization [expr {100.0 * $grown / ($derived_core - $blocked)}]

puts [format "  growth           %10.1f %%" $growth]
puts [format "  cells with growth %9.0f um2" $grown]
puts [format "  core needed      %10.0f um2" $needed]
puts [format "  derived outline  %10.2f x %.2f um (core margins %.2f, %.2f)" $outline_width $outline_height $margin_x $margin_y]
puts [format "  derived util.    %10.1f %%" $derived_utilization]

# ----------------------------------------------------------------------------
# Channels between partitions and at the die edge
# ----------------------------------------------------------------------------

set top_settings [read_settings cell_search]
set partition_master [$top_settings eval {set partition_master}]
set top_block [open_block $top_db]
set top_dbu   [expr {double([$top_block getDbUnitsPerMicron])}]
set top_die   [$top_block getDieArea]
puts "top $top_db"

set partitions {}
foreach inst [$top_block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
        set box [$inst getBBox]
        lappend partitions [list [$inst getName] [expr {[$box xMin] / $top_dbu}] [expr {[$box yMin] / $top_dbu}] \
                                 [expr {[$box xMax] / $top_dbu}] [expr {[$box yMax] / $top_dbu}] \
                                 [$inst isPlaced]]
    }
}
if {[llength $partitions] != 4} {
    fail "[llength $partitions] instances of $partition_master at the top, expected 4"
    verdict
}
set partitions [lsort -real -index 1 $partitions]

set die_x0 [expr {[$top_die xMin] / $top_dbu}]
set die_y0 [expr {[$top_die yMin] / $top_dbu}]
set die_x1 [expr {[$top_die xMax] / $top_dbu}]
set die_y1 [expr {[$top_die yMax] / $top_dbu}]

# Widths: the gap to the next partition east, the west and east die edges at
# the ends of the row, and the south die edge under each partition
set channels {}
lassign [lindex $partitions 0] name x0
lappend channels "die west - $name" [expr {$x0 - $die_x0}]
for {set index 0} {$index < 3} {incr index} {
    lassign [lindex $partitions $index] name x0 y0 x1 y1
    lassign [lindex $partitions [expr {$index + 1}]] next nx0 ny0 nx1 ny1
    if {$ny0 >= $y1 || $y0 >= $ny1} {
        fail "$name and $next are not side by side"
    }
    lappend channels "$name - $next" [expr {$nx0 - $x1}]
}
lassign [lindex $partitions 3] name x0 y0 x1
lappend channels "$name - die east" [expr {$die_x1 - $x1}]
foreach partition $partitions {
    lassign $partition name x0 y0
    lappend channels "$name - die south" [expr {$y0 - $die_y0}]
}
foreach partition $partitions {
    if {![lindex $partition 5]} {
        fail "[lindex $partition 0] not placed"
    }
}

foreach {between width} $channels {
    if {$width < 0} {
        fail [format "%-28s %8.2f um, partitions overlap or leave the die" $between $width]
    } elseif {$width > $channel_limit} {
        fail [format "%-28s %8.2f um, above %.1f um" $between $width $channel_limit]
    } else {
        pass [format "%-28s %8.2f um" $between $width]
    }
}

# ----------------------------------------------------------------------------
# Die from the derived outline
# ----------------------------------------------------------------------------

# The die_size rules of the top's settings: four partitions, three gaps and
# two edge strips across; edge strip, partition, logic band, 2048x64 and
# north margin up, on the placement grid
foreach name {edge_strip partition_gap logic_band north_margin sram_masters} {
    set $name [$top_settings eval [list set $name]]
}
set sram [[$top_block getDataBase] findMaster [lindex $sram_masters 0]]
set partition [[$top_block getDataBase] findMaster $partition_master]
if {$sram eq "NULL" || $partition eq "NULL"} {
    fail "no master [lindex $sram_masters 0] or $partition_master in $top_db"
    verdict
}
set sram_height [expr {[$sram getHeight] / $top_dbu}]

proc top_die {partition_width partition_height} {
    global edge_strip partition_gap logic_band north_margin sram_height grid_x grid_y
    set width  [expr {2 * $edge_strip + 4 * $partition_width + 3 * $partition_gap}]
    set height [expr {$edge_strip + $partition_height + $logic_band + $sram_height + $north_margin}]
    return [list [snap_up $width $grid_x] [snap_up $height $grid_y]]
}

# The rules must give the die of the database from its own partition view
lassign [top_die [expr {[$partition getWidth] / $top_dbu}] [expr {[$partition getHeight] / $top_dbu}]] rule_width rule_height
set actual_width  [expr {$die_x1 - $die_x0}]
set actual_height [expr {$die_y1 - $die_y0}]
if {abs($rule_width - $actual_width) > 0.005 || abs($rule_height - $actual_height) > 0.005} {
    fail [format "die %.2f x %.2f um, the rules give %.2f x %.2f um" \
        $actual_width $actual_height $rule_width $rule_height]
} else {
    pass [format "die %.2f x %.2f um follows the rules from the %.2f x %.2f um partition view" \
        $actual_width $actual_height [expr {[$partition getWidth] / $top_dbu}] [expr {[$partition getHeight] / $top_dbu}]]
}

lassign [top_die $outline_width $outline_height] derived_width derived_height
puts [format "  derived die      %10.2f x %.2f um, from the %.2f x %.2f um outline" \
    $derived_width $derived_height $outline_width $outline_height]

verdict
