# ============================================================================
# physical.tcl - abstract LEF and netlists of a final level
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]
source $project_dir/flow/antenna_lef.tcl

set handoff_dir $project_dir/build/handoff
set work_dir    $handoff_dir/work
file mkdir $work_dir $handoff_dir/lef $handoff_dir/netlist

read_db $build_dir/final/$design_name.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $work_dir/$design_name.raw.lef

# Obstructions stop at TopMetal1: above it a level has only its supply pins.
# Each rectangle is clipped to the outline, which the bloat can pass.
set obstruction_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set width  [ord::dbu_to_microns [[$block getDieArea] dx]]
set height [ord::dbu_to_microns [[$block getDieArea] dy]]
set source [open $work_dir/$design_name.raw.lef]
set target [open $work_dir/$design_name.clipped.lef w]
set in_obstruction 0
set kept 1
while {[gets $source line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
        set in_obstruction 1
    } elseif {$in_obstruction && [lindex $words 0] eq "END"} {
        set in_obstruction 0
        set kept 1
    } elseif {$in_obstruction && [lindex $words 0] eq "LAYER"} {
        set kept [expr {[lindex $words 1] in $obstruction_layers}]
    }
    if {!$kept} continue
    if {[regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x1 y1 x2 y2]} {
        set line [format "%s%g %g %g %g ;" $indent \
            [expr {max(0.0, $x1)}] [expr {max(0.0, $y1)}] \
            [expr {min($width, $x2)}] [expr {min($height, $y2)}]]
    }
    puts $target $line
}
close $source
close $target

# Antenna areas from the kit's cells, the SRAMs and the partition's own
# hand-off LEF
set figure_lefs [list $platform_dir/lef/sg13g2_stdcell.lef]
foreach master $sram_masters {
    lappend figure_lefs $sram_dir/lef/$master.lef
}
foreach {name folder} $block_views {
    lappend figure_lefs $handoff_dir/lef/$name.lef
}
set areas [add_antenna_lef $work_dir/$design_name.clipped.lef $handoff_dir/lef/$design_name.lef $figure_lefs]

set table [open $handoff_dir/lef/${design_name}_antenna.tsv w]
puts $table [join {port direction layer gate_um2 diff_um2} \t]
foreach port [lsort -dictionary [dict keys $areas]] {
    set area [dict get $areas $port]
    puts $table [join [list $port [[$block findBTerm $port] getIoType] [dict get $area layer] \
        [format %.4f [dict get $area gate]] [format %.4f [dict get $area diff]]] \t]
}
close $table

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Fill cells hold no device, so neither netlist names them
set physical_only {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical_only} continue
    set signals [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set mterm
    }]
    if {![llength $signals]} {
        lappend physical_only [$master getName]
    }
}
puts "netlists leave out: $physical_only"

write_verilog -remove_cells $physical_only $handoff_dir/netlist/$design_name.v
write_verilog -include_pwr_gnd -remove_cells $physical_only $work_dir/$design_name.pg.v

# The LVS netlist of a level holds its partitions' modules ahead of its own
set target [open $handoff_dir/netlist/$design_name.pg.v w]
foreach {name folder} $block_views {
    set source [open $handoff_dir/netlist/$name.pg.v]
    fcopy $source $target
    close $source
}
set source [open $work_dir/$design_name.pg.v]
fcopy $source $target
close $source
close $target

# Instance counts for the read-back: all, and those that the netlists name
set instances [llength [$block getInsts]]
set named 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $physical_only} {
        incr named
    }
}
set file [open $work_dir/${design_name}_instances.txt w]
puts $file "$instances $named"
close $file
puts "physical $design_name: [dict size $areas] signal ports with antenna areas, $instances instances"
