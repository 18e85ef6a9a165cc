# ============================================================================
# settings.tcl - cell_search outline, macros, pins and layers
# ============================================================================

set design_name cell_search

# Memories and hardened blocks
set sram_masters {RM_IHPSG13_1P_2048x64_c2_bm_bist}
set block_views [list channel $project_dir/build/channel/abstract]

# Constraints by mode
set sdc_file(func)  constraints/cell_search_func.sdc
set sdc_file(shift) constraints/cell_search_shift.sdc

# ----------------------------------------------------------------------------
# Outline, um
# ----------------------------------------------------------------------------

# Partitions side by side on the south edge, each 40 um from the next, over a
# strip for the ADC pins and the clk_adc tree; the width follows from the
# partition's abstract and these spaces
set edge_strip      20.0
set partition_gap   40.0
set logic_band      200.0
set clock_corridor  100.0
set north_margin    20.0
set core_margin     {4.8 3.78}

# Width: four partitions with their gaps and edge strips; height: edge strip,
# partition, logic band, SRAM and north margin
proc die_size {} {
    global edge_strip partition_gap logic_band north_margin partition_master sram_masters
    set db        [ord::get_db]
    set partition [$db findMaster $partition_master]
    set sram      [$db findMaster [lindex $sram_masters 0]]
    set width  [expr {2 * $edge_strip + 4 * [ord::dbu_to_microns [$partition getWidth]] + 3 * $partition_gap}]
    set height [expr {$edge_strip + [ord::dbu_to_microns [$partition getHeight]] + $logic_band \
                      + [ord::dbu_to_microns [$sram getHeight]] + $north_margin}]
    return [list [expr {ceil($width / 0.48) * 0.48}] [expr {ceil($height / 0.42) * 0.42}]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Partitions u_channel0 to u_channel3, west to east, as built; the four
# SRAMs north of the logic band, two west and two east of the central gap,
# pins facing the band
set partition_master channel
set sram_pairs_gap   20.0
set sram_halo        10.0
set row_min_width    15.0
set macro_facing {
    RM_IHPSG13_1P_2048x64_c2_bm_bist  S
    channel                           R0
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Regions follow the partitions and SRAMs (level_pin_regions, below)
set pin_regions {}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# One chain for each clock tree, by the instance that drives the flops'
# clock net; in scan shift clk_core, clk_div2 and clk_div4 share one trunk,
# and the few clk_div4 flops join the clk_core chain
set scan_chain_roots {
    {u_clock_divider/*core* u_clock_divider/*div4*}
    u_clock_divider/*div2*
    u_adc_clock_mux/*
    u_apb_clock_mux/*
}
set scan_strip_width 60.0

# ----------------------------------------------------------------------------
# Routing and power
# ----------------------------------------------------------------------------

set signal_layers     {Metal2 TopMetal1}
set route_adjustment  0.3
set supply_pin_layer  TopMetal2
set grid_layers       {Metal1 Metal5 TopMetal1 TopMetal2}
set pin_layers_vertical   {Metal2 Metal4}
set pin_layers_horizontal {Metal3 Metal5}
# Pins of release 1.0, which the LEF check holds the views to
set released_pins flow/handoff/release_1_0_lef.tsv

# Straps: layer, width, pitch, offset (um)
set rail_width 0.44
set core_straps {
    TopMetal1  3.6  50.40  25.20
    TopMetal2  5.0  60.00  30.00
}
set macro_strap_metal5 {2.0 20.16 10.08}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set utilization_max 52.0
# The logic band around the accumulator SRAMs needed 48 extra global
# routing iterations at 0.55, which stretched its wires by a quarter and
# left repair buffers that could not be legalized
set place_density   0.45

# ----------------------------------------------------------------------------
# Pin regions from the placed partitions and SRAMs
# ----------------------------------------------------------------------------

proc level_pin_regions {} {
    set block [ord::get_db_block]
    set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
    set regions {}

    # ADC pins under their partition, clk_adc and its reset in the centre
    # channel between partitions 1 and 2
    for {set index 0} {$index < 4} {incr index} {
        set box($index) [[$block findInst u_channel$index] getBBox]
        set west  [ord::dbu_to_microns [$box($index) xMin]]
        set east  [ord::dbu_to_microns [$box($index) xMax]]
        lappend regions [format "bottom:%.2f-%.2f" $west $east] [list adc${index}_*]
    }
    set centre_west [ord::dbu_to_microns [$box(1) xMax]]
    set centre_east [ord::dbu_to_microns [$box(2) xMin]]
    lappend regions [format "bottom:%.2f-%.2f" $centre_west $centre_east] {clk_adc rst_adc_n}

    # Core clock and reset at the northeast corner
    lappend regions [format "top:%.2f-%.2f" [expr {$die_width - 160}] [expr {$die_width - 20}]] {clk_core rst_n}

    # Test pins in the east half and APB and report stream in the west half
    # of the central gap between the SRAM pairs, where rows reach the edge;
    # over the SRAMs, port buffers found no row within reach of the pins
    set gap_west 0
    set gap_east $die_width
    foreach inst [macro_instances] {
        if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_2048x64_c2_bm_bist"} continue
        set west [ord::dbu_to_microns [[$inst getBBox] xMin]]
        set east [ord::dbu_to_microns [[$inst getBBox] xMax]]
        if {$east < $die_width / 2} {
            set gap_west [expr {max($gap_west, $east)}]
        } else {
            set gap_east [expr {min($gap_east, $west)}]
        }
    }
    lappend regions [format "top:%.2f-%.2f" [expr {$die_width / 2}] $gap_east] \
        {test_mode scan_en scan_in* scan_out*}
    lappend regions [format "top:%.2f-%.2f" $gap_west [expr {$die_width / 2}]] {*}
    return $regions
}
