# ============================================================================
# views.tcl - abstract LEF and one corner's timing model
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output and hides hold misses at the top
set corner $::env(FLOW_CORNER)

# The routed partition once it exists, else the placed one
set routed [file exists $build_dir/final/$design_name.odb]
if {$routed} {
    load_stage final/$design_name $corner
    set ::clock_tree_built 1
} else {
    load_stage place $corner
}

# The top's own cells drive every port, and the model's arcs take the slew
# that they give, so no driving cell enters an arc: with one on the data
# inputs, their hold arcs came out up to 0.054 ns short at the fast corner
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc_strict $project_dir/$sdc_file(func)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_parasitics_model

# The placed partition has no clock tree yet. A tree built here and not kept
# gives the views a latency near the routed partition's; its leaves take at
# most 8 sinks, the kit's fanout limit.
if {$routed} {
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    file mkdir $build_dir/abstract
    write_spef $build_dir/abstract/${design_name}_$corner.spef
    read_spef $build_dir/abstract/${design_name}_$corner.spef
} else {
    estimate_parasitics -placement
    clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 \
        -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
        -distance_between_buffers 100
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

# Partition ports are budgeted at one clk_core period whatever their clock,
# and a timing model keeps only clocks defined on ports, so the divided
# clocks stay clk_core here and every arc counts from the clk_core pin
delete_generated_clock [get_clocks {clk_div2 clk_div4}]

set_clock_latency -source 0 [all_clocks]

set views_dir $build_dir/abstract
file mkdir $views_dir
write_timing_model -library_name ${design_name}_$corner $views_dir/${design_name}_$corner.lib
# The bloated obstructions of a placed block reach up to 30 um past its
# east edge, into the channel that the top's rows and straps use, so each
# rectangle is clipped to the outline
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.raw.lef
    set width  [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
    set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
    set source [open $views_dir/$design_name.raw.lef]
    set target [open $views_dir/$design_name.clipped.lef w]
    while {[gets $source line] >= 0} {
        if {[regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x1 y1 x2 y2]} {
            set line [format "%s%g %g %g %g ;" $indent \
                [expr {max(0.0, $x1)}] [expr {max(0.0, $y1)}] \
                [expr {min($width, $x2)}] [expr {min($height, $y2)}]]
        }
        puts $target $line
    }
    close $source
    close $target

    # Antenna areas of every pin, from the cells and SRAMs on its net, so
    # that the top's antenna checks count the gates and drivers inside
    source $project_dir/flow/antenna_lef.tcl
    set figure_lefs [list $platform_dir/lef/sg13g2_stdcell.lef]
    foreach master $sram_masters {
        lappend figure_lefs $sram_dir/lef/$master.lef
    }
    add_antenna_lef $views_dir/$design_name.clipped.lef $views_dir/$design_name.lef $figure_lefs
}
