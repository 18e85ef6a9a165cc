# ============================================================================
# image.tcl - layout picture of a stage's database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage $::env(FLOW_STAGE)
load_stage $stage

# Cells, macros and pins; the supply straps would hide the cells
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# save_image needs the area and width given in an offscreen session
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 800 $build_dir/$stage.png
exit
