# ============================================================================
# floorplan_report.tcl - partition utilization, channel widths, derived outline
# ============================================================================

set project_dir [file normalize [file join [file dirname [info script]] ..]]
source $project_dir/flow/utilization.tcl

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

proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# ----------------------------------------------------------------------------
# Partition utilization
# ----------------------------------------------------------------------------

# Standard-cell area, fill aside, over the core less what the SRAMs, their
# halos and the hard placement blockages block; a placed database is judged
# with its cells grown by the allowance for the clock tree and repair
set channel_settings [read_settings channel]
set halo [$channel_settings eval {set sram_halo}]
lassign [$channel_settings eval {set core_margin}] margin_x margin_y

set block [open_block $channel_db]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
if {[catch {core_use $block $halo} use]} {
    fail $use
    verdict
}
set cell_area [dict get $use cells]
set blocked   [dict get $use blocked]

set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + ([$box dx] / $dbu) * ([$box dy] / $dbu)}]
}

puts "partition $channel_db"
puts [format "  outline          %10.2f x %.2f um" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
puts [format "  core             %10.0f um2" [dict get $use core]]
puts [format "  SRAMs            %10.0f um2 (%d)" [dict get $use macros] [dict get $use macro_count]]
puts [format "  halos in core    %10.0f um2 (%.1f um)" [dict get $use halos] $halo]
puts [format "  blockages        %10.0f um2 (%d, beyond the halos)" [dict get $use blockages] [dict get $use blockage_count]]
puts [format "  free core        %10.0f um2" [dict get $use free]]
if {[dict get $use soft] > 0} {
    puts [format "  soft blockages   %10.0f um2 (free, cells may be legalized there)" [dict get $use soft]]
}
puts [format "  rows             %10.0f um2" $row_area]
puts [format "  standard cells   %10.0f um2 (%d, fill aside)" $cell_area [dict get $use cell_count]]

if {[dict get $use cell_count] == 0 || [dict get $use free] <= 0} {
    fail "partition has no standard cells or no free core"
    verdict
}
if {[dict get $use unplaced]} {
    fail "[dict get $use unplaced] standard cells not placed"
}
set measured    [utilization_of $use 0.0]
set utilization [utilization_of $use $growth]
puts [format "  measured         %10.1f %%" $measured]
puts [format "  cells over rows  %10.1f %%" [expr {100.0 * $cell_area / $row_area}]]
set judged [format "partition utilization %.1f%%" $utilization]
if {$growth != 0} {
    append judged [format " with %.0f%% growth" $growth]
}
if {$utilization > $utilization_limit} {
    fail [format "%s, above %.1f%%" $judged $utilization_limit]
} else {
    pass [format "%s, at most %.1f%%" $judged $utilization_limit]
}

# ----------------------------------------------------------------------------
# Outline from the measured area
# ----------------------------------------------------------------------------

# Rows at 52% for the cells and their growth, with the SRAMs, halos and
# blockages as measured in a west column, except that a blockage up to the
# north core edge (the band over the column) takes its width over any
# change of height; the outline at 1:1.5 holds that core inside the level's
# core margins, on the placement grid
set grown       [expr {$cell_area * (1.0 + $growth / 100.0)}]
set rows_needed [expr {$grown / ($utilization_limit / 100.0)}]
set needed      [expr {$rows_needed + $blocked}]
set band_width  [dict get $use north_width]
set core_height [dict get $use core_height]

# (w - 2 mx - band) (1.5 w - 2 my) = rows + blocked - band * core height
set constant [expr {$rows_needed + $blocked - $band_width * $core_height}]
set qa $aspect
set qb [expr {-(2.0 * $margin_y + $aspect * (2.0 * $margin_x + $band_width))}]
set qc [expr {2.0 * $margin_y * (2.0 * $margin_x + $band_width) - $constant}]
set outline_width  [snap_up [expr {(-$qb + sqrt($qb * $qb - 4.0 * $qa * $qc)) / (2.0 * $qa)}] $grid_x]
set outline_height [snap_up [expr {$aspect * $outline_width}] $grid_y]
set derived_height [expr {$outline_height - 2.0 * $margin_y}]
set derived_core [expr {($outline_width - 2.0 * $margin_x) * $derived_height}]
set derived_blocked [expr {$blocked + $band_width * ($derived_height - $core_height)}]
set derived_utilization [expr {100.0 * $grown / ($derived_core - $derived_blocked)}]

puts [format "  growth           %10.1f %%" $growth]
puts [format "  cells with growth %9.0f um2" $grown]
puts [format "  core needed      %10.0f um2 (at this height)" $needed]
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
