# ============================================================================
# fill.tcl - filler cells in the rows' gaps
# ============================================================================

source [file join [file dirname [info script]] routing.tcl]

load_stage route

# Plain fill only: the kit's decap cells break Metal1 spacing (M1.b)
filler_placement $fill_cells
check_placement -verbose
connect_supplies
require_supplies_connected
report_design_area
write_db $build_dir/fill.odb
