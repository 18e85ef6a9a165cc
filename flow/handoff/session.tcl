# ============================================================================
# session.tcl - final database of a level at one corner
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

set corner       $::env(FLOW_CORNER)
set mode         $::env(FLOW_MODE)
set handoff_dir  $project_dir/build/handoff
set database     $build_dir/final/$design_name.odb
set suffix       $corner_suffix($corner)

# Hand-off file names: the kit's corner names, with the mode ahead of them
# for every mode but func
proc handoff_name {level mode corner} {
    global corner_suffix
    set label [expr {$mode eq "func" ? "" : "${mode}_"}]
    return ${level}_$label$corner_suffix($corner)
}

# Kit cells and SRAMs at the corner; the top reads the partition's own
# hand-off model of the same mode and corner
proc read_handoff_libraries {} {
    global platform_dir sram_dir sram_masters sram_suffix block_views corner mode suffix handoff_dir
    read_liberty $platform_dir/lib/sg13g2_stdcell_$suffix.lib
    foreach master $sram_masters {
        read_liberty $sram_dir/lib/${master}_$sram_suffix($corner).lib
    }
    foreach {name folder} $block_views {
        read_liberty $handoff_dir/lib/[handoff_name $name $mode $corner].lib
    }
}

proc load_handoff_database {} {
    global database handoff_dir design_name corner
    read_handoff_libraries
    read_db $database
    read_spef $handoff_dir/spef/[handoff_name $design_name func $corner].spef
}
