# ============================================================================
# floorplan.tcl - channel outline, macro column, rows and pins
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
set core_east  [ord::dbu_to_microns [$core xMax]]
set core_north [ord::dbu_to_microns [$core yMax]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# ----------------------------------------------------------------------------
# Macro column
# ----------------------------------------------------------------------------

# Stacked from the south core edge, each on the row grid, flush with the west
# core edge
set y $core_south
foreach {master_name space} $macro_column {
    set found {}
    foreach inst [macro_instances] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro column: [llength $found] instances of $master_name"
    }
    set inst   [lindex $found 0]
    set master [$inst getMaster]
    set side   [dict get $macro_facing $master_name]
    set orient [orientation_facing $master $side]
    set y [expr {$core_south + ceil(($y + $space - $core_south) / $row_height) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $core_west $y] -orientation $orient
    $inst setPlacementStatus FIRM
    puts [format "macro %-36s %-3s at (%.2f, %.2f), pins face %s" [$inst getName] $orient $core_west $y $side]
    set y [ord::dbu_to_microns [[$inst getBBox] yMax]]
}

require_legal_macros

set north_band [expr {$core_north - $y - $sram_halo}]
if {$north_band < $north_band_min} {
    error [format "north band %.1f um, below %.1f um" $north_band $north_band_min]
}
set widest 0.0
foreach inst [macro_instances] {
    set widest [expr {max($widest, [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
}
set east_strip [expr {$core_east - $widest - $sram_halo}]
if {$east_strip < $east_strip_min} {
    error [format "east strip %.1f um, below %.1f um" $east_strip $east_strip_min]
}
puts [format "north band %.1f um, east strip %.1f um" $north_band $east_strip]

# ----------------------------------------------------------------------------
# North band over the macro column
# ----------------------------------------------------------------------------

# No vertical layer crosses an SRAM, so a cell over the top macro reaches
# the logic below it only around the column's east end; the first global
# route overflowed over the 64x64 SRAM. The band over the column holds no
# cells, and its logic sits in the east strip.
set north_block_east [expr {$widest + $sram_halo}]
set north_block_south [expr {$y + $sram_halo}]
odb::dbBlockage_create $block \
    [ord::microns_to_dbu $core_west] [ord::microns_to_dbu $north_block_south] \
    [ord::microns_to_dbu $north_block_east] [ord::microns_to_dbu $core_north]
puts [format "no cells over the macro column: x %.2f to %.2f, y %.2f to %.2f" \
    $core_west $north_block_east $north_block_south $core_north]

# One tie cell for each constant load; the placer finds their places
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus NONE
    }
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# The kit has no tap or end cells, so the platform's tap step is a row cut;
# rows stop at each macro's halo
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

write_db $build_dir/floorplan.odb
