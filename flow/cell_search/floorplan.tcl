# ============================================================================
# floorplan.tcl - cell_search outline, partitions, SRAMs and rows
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

read_lefs
read_libraries slow
read_verilog $build_dir/synth/1_synth.v
link_design $design_name
read_sdc_strict $project_dir/$sdc_file(func)

# Without ABC's buffers, which served its own load model; placement repairs
# for the real one
remove_buffers

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

lassign [die_size] die_width die_height
lassign $core_margin margin_x margin_y
initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
make_level_tracks

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set core_west  [ord::dbu_to_microns [$core xMin]]
set core_south [ord::dbu_to_microns [$core yMin]]
set site       [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Macro origins on the placement grid, at or after the value, or at or
# before it where a space between macros is a maximum
proc snap {value origin pitch} {
    return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

proc snap_down {value origin pitch} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [macro_instances] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc fix_macro {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    puts [format "macro %-48s %-3s at (%.2f, %.2f)" [$inst getName] $orient $x $y]
}

# ----------------------------------------------------------------------------
# Partitions, west to east along the south edge
# ----------------------------------------------------------------------------

set partitions [instances_of $partition_master]
if {[llength $partitions] != 4} {
    error "[llength $partitions] partitions, expected 4"
}
# The channels between partitions are at most partition_gap wide
set x [snap $edge_strip $core_west $site_width]
set y [snap $edge_strip $core_south $row_height]
foreach inst $partitions {
    set orient [dict get $macro_facing $partition_master]
    fix_macro $inst $x $y $orient
    set x [snap_down [expr {[ord::dbu_to_microns [[$inst getBBox] xMax]] + $partition_gap}] $core_west $site_width]
}
set band_south [ord::dbu_to_microns [[[lindex $partitions 0] getBBox] yMax]]

# ----------------------------------------------------------------------------
# SRAMs north of the logic band, two west and two east of the central gap
# ----------------------------------------------------------------------------

set srams [instances_of [lindex $sram_masters 0]]
if {[llength $srams] != 4} {
    error "[llength $srams] SRAMs, expected 4"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width  [ord::dbu_to_microns [$sram_master getWidth]]
set orient      [orientation_facing $sram_master [dict get $macro_facing [$sram_master getName]]]
set y [snap [expr {$band_south + $logic_band}] $core_south $row_height]
set east_end [expr {$die_width - $edge_strip - $clock_corridor}]
set columns [list \
    $edge_strip \
    [expr {$edge_strip + $sram_width + $sram_pairs_gap}] \
    [expr {$east_end - 2 * $sram_width - $sram_pairs_gap}] \
    [expr {$east_end - $sram_width}]]
foreach inst $srams column $columns {
    fix_macro $inst [snap $column $core_west $site_width] $y $orient
}
require_legal_macros

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# The kit has no tap or end cells, so the platform's tap step is a row cut;
# rows stop at each macro's halo, and the slivers between a macro's halo and
# the core edge go, since no supply strap reaches them
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_width $row_min_width

# One tie cell for each constant load; the placer finds their places
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus NONE
    }
}

write_db $build_dir/floorplan.odb
