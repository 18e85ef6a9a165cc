# ============================================================================
# settings.tcl - channel partition outline, macros, pins and layers
# ============================================================================

set design_name channel

# Memories and hardened blocks
set sram_masters {
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_1024x64_c2_bm_bist
    RM_IHPSG13_1P_2048x64_c2_bm_bist
}
set block_views {}

# Constraints by mode
set sdc_file(func)  constraints/channel_func.sdc
set sdc_file(shift) constraints/channel_shift.sdc

# ----------------------------------------------------------------------------
# Outline, um
# ----------------------------------------------------------------------------

# 1:1.5, sized from the routed partition's cell area with 0.5% allowed for
# the next layout, at the specification's utilization
set die_width   1243.68
set die_height  1865.64
set core_margin {10.08 11.34}

proc die_size {} {
    global die_width die_height
    return [list $die_width $die_height]
}

# ----------------------------------------------------------------------------
# Macro column against the west edge, south to north
# ----------------------------------------------------------------------------

# Each entry: master and the space below it (um, from the core edge or from
# the macro below, halos included)
set macro_column {
    RM_IHPSG13_1P_1024x64_c2_bm_bist  432.7
    RM_IHPSG13_1P_2048x64_c2_bm_bist   20.0
    RM_IHPSG13_1P_64x64_c2_bm_bist    281.8
}

# Side that each macro's pins face, toward the logic band that uses them
set macro_facing {
    RM_IHPSG13_1P_1024x64_c2_bm_bist  S
    RM_IHPSG13_1P_2048x64_c2_bm_bist  N
    RM_IHPSG13_1P_64x64_c2_bm_bist    S
}
set sram_halo       10.0
set north_band_min  60.0
set east_strip_min  200.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Region and port patterns; a port takes the first region that matches it
set pin_regions {
    bottom:*  {clk_adc rst_adc_n adc_start adc_i* adc_q* adc_valid}
    top:*     {*}
}

# North pins only over the east strip: no vertical layer crosses an SRAM,
# so a pin over the macro column reaches its logic only around the column
proc level_pin_regions {} {
    global pin_regions sram_halo
    set block     [ord::get_db_block]
    set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
    set east      0.0
    foreach inst [macro_instances] {
        set east [expr {max($east, [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
    }
    set regions [lrange $pin_regions 0 1]
    lappend regions [format "top:%.2f-%.2f" [expr {$east + $sram_halo}] $die_width] {*}
    return $regions
}
set pin_layers_vertical   {Metal2 Metal4}
set pin_layers_horizontal {Metal3}
# Pins of release 1.0, which the LEF check holds the views to
set released_pins flow/handoff/release_1_0_lef.tsv

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# One chain for each clock tree, by the instance or port that drives the
# flops' clock net: clk_core, clk_div2, clk_div4 and clk_adc
set scan_chain_roots {
    u_clock_gates/*core*
    u_clock_gates/*div2*
    u_clock_gates/*div4*
    clk_adc
}
set scan_strip_width 40.0

# ----------------------------------------------------------------------------
# Routing and power
# ----------------------------------------------------------------------------

set signal_layers     {Metal2 Metal5}
set route_adjustment  0.3
set supply_pin_layer  TopMetal1
set grid_layers       {Metal1 Metal5 TopMetal1}

# Straps: layer, width, pitch, offset (um). Metal1 rails run the same way as
# Metal5, so the cells reach TopMetal1 directly; Metal5 serves the SRAMs.
set rail_width        0.44
set core_straps {
    TopMetal1  3.6  50.40  25.20
}
set macro_strap_metal5 {2.0 20.16 10.08}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Standard-cell area over core area less macro area
set utilization_max 52.0
set place_density   0.62
