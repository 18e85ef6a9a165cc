# ============================================================================
# image.tcl - layout picture of a stage's database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage $::env(FLOW_STAGE)
load_stage $stage

# Macros and the cells' placement density; single cells vanish at this
# scale and the supply straps would hide them
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# save_image needs the area and width given in an offscreen session
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 600 $build_dir/$stage.png
exit
