# ============================================================================
# pdn.tcl - cell_search power grid, TopMetal2 supply pins
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

load_stage scan
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

# Metal1 rails, TopMetal1 upright and TopMetal2 across the whole die; the
# TopMetal2 straps are the supply pins and also pass over the partitions
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
foreach {layer width pitch offset} $core_straps {
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAMs' supply pins run upright on Metal4 over their full height;
# Metal5 straps cross them and reach the TopMetal1 straps above
lassign $macro_strap_metal5 width pitch offset
define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary \
    -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Their TopMetal1 supply pins meet the TopMetal2 straps that cross them
define_pdn_grid -name partition -macro -cells $partition_master -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

require_supplies_connected
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $build_dir/pdn.odb
