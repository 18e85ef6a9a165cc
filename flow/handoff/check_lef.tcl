# ============================================================================
# check_lef.tcl - a level's hand-off LEF and Liberty read back in OpenROAD
# ============================================================================

source [file join [file dirname [info script]] .. common.tcl]

set handoff_dir $project_dir/build/handoff
set work_dir    $handoff_dir/work
set report      $handoff_dir/readback/lef_$design_name.txt
file mkdir [file dirname $report]

set faults {}
proc fault {text} {
    global faults
    lappend faults $text
}

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $handoff_dir/lef/$design_name.lef
read_liberty $handoff_dir/lib/${design_name}_slow_1p08V_125C.lib

# OpenROAD's own copy of what it read
write_lef $work_dir/${design_name}_readback.lef

set master [[ord::get_db] findMaster $design_name]
set width  [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

# ----------------------------------------------------------------------------
# Pins against the Liberty cell
# ----------------------------------------------------------------------------

set lef_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
}
set cell [get_lib_cells $design_name]
set lib_pins {}
foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {$direction in {ground power}} continue
    if {[llength [dict keys $lef_pins "$name\\\[*"]] && ![string match {*\[*} $name]} continue
    dict set lib_pins $name $direction
}
dict for {name direction} $lef_pins {
    if {![dict exists $lib_pins $name]} {
        fault "pin $name is in the LEF, not in the Liberty"
    } elseif {[dict get $lib_pins $name] ne $direction} {
        fault "pin $name is $direction in the LEF, [dict get $lib_pins $name] in the Liberty"
    }
}
dict for {name direction} $lib_pins {
    if {![dict exists $lef_pins $name]} {
        fault "pin $name is in the Liberty, not in the LEF"
    }
}

# ----------------------------------------------------------------------------
# Edges and layers
# ----------------------------------------------------------------------------

# South: the ADC side; north: every other signal pin. At the top the core
# clock and reset sit at the northeast corner and the test pins in the
# east half.
proc expected_side {name} {
    if {[regexp {^(adc|clk_adc$|rst_adc_n$)} $name]} {
        return S
    }
    return N
}

proc pin_side {box} {
    global width height
    set x1 [ord::dbu_to_microns [$box xMin]]
    set y1 [ord::dbu_to_microns [$box yMin]]
    set x2 [ord::dbu_to_microns [$box xMax]]
    set y2 [ord::dbu_to_microns [$box yMax]]
    if {$y1 == 0} { return S }
    if {$y2 == $height} { return N }
    if {$x1 == 0} { return W }
    if {$x2 == $width} { return E }
    return inside
}

set sides {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach box $boxes {
            if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
                fault "supply pin $name has a shape on [[$box getTechLayer] getName]"
            }
        }
        continue
    }
    if {[llength $boxes] != 1} {
        fault "pin $name has [llength $boxes] shapes"
        continue
    }
    set box [lindex $boxes 0]
    set side [pin_side $box]
    set layer [[$box getTechLayer] getName]
    dict incr sides $side
    if {$side ne [expected_side $name]} {
        fault "pin $name is on side $side, expected [expected_side $name]"
    }
    set allowed [expr {$side in {N S} ? $pin_layers_vertical : $pin_layers_horizontal}]
    if {$layer ni $allowed} {
        fault "pin $name on side $side is on $layer, not one of $allowed"
    }
    set centre [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$design_name eq "cell_search"} {
        if {$name in {clk_core rst_n} && $centre < $width - 160} {
            fault "pin $name at x $centre is not at the northeast corner"
        }
        if {[regexp {^(test_mode|scan_)} $name] && $centre < $width / 2} {
            fault "pin $name at x $centre is not in the east half"
        }
    }
}

# Obstructions on the signal layers up to TopMetal1 only
set obstruction_layers {}
foreach box [$master getObstructions] {
    dict incr obstruction_layers [[$box getTechLayer] getName]
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    if {![dict exists $obstruction_layers $layer]} {
        fault "no obstruction on $layer"
    }
}
foreach layer [dict keys $obstruction_layers] {
    if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}} {
        fault "obstruction on $layer"
    }
}

# ----------------------------------------------------------------------------
# Antenna areas as OpenROAD read them
# ----------------------------------------------------------------------------

set expected {}
set table [open $handoff_dir/lef/${design_name}_antenna.tsv]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line \t] port direction layer gate diff
    dict set expected $port [dict create gate $gate diff $diff]
}
close $table

set read {}
set channel [open $work_dir/${design_name}_readback.lef]
set in_macro 0
set pin ""
while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        MACRO { set in_macro [expr {[lindex $words 1] eq $design_name}] }
        PIN { set pin [expr {$in_macro ? [lindex $words 1] : ""}] }
        ANTENNAGATEAREA { if {$pin ne ""} { dict set read $pin gate [lindex $words 1] } }
        ANTENNADIFFAREA { if {$pin ne ""} { dict set read $pin diff [lindex $words 1] } }
    }
}
close $channel

set checked 0
dict for {port areas} $expected {
    foreach kind {gate diff} {
        set want [dict get $areas $kind]
        set got [expr {[dict exists $read $port $kind] ? [dict get $read $port $kind] : 0.0}]
        if {abs($want - $got) > 0.00005} {
            fault "pin $port: $kind area $got read back, $want written"
        }
    }
    set direction [dict get $lef_pins $port]
    if {$direction eq "input" && [dict get $areas gate] == 0} {
        fault "input $port has no gate area"
    }
    if {$direction eq "output" && [dict get $areas diff] == 0} {
        fault "output $port has no diffusion area"
    }
    incr checked
}
if {$checked != [dict size $lef_pins]} {
    fault "$checked pins with antenna areas, [dict size $lef_pins] signal pins"
}

# ----------------------------------------------------------------------------
# Wrapper for the timing read-back
# ----------------------------------------------------------------------------

# One port for each pin, buses by their bit range
set buses {}
dict for {name direction} $lef_pins {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
        dict set bus_direction $base $direction
    } else {
        dict set buses $name {}
        dict set bus_direction $name $direction
    }
}
set file [open $work_dir/${design_name}_wrapper.v w]
puts $file "module ${design_name}_wrapper ("
set declarations {}
set connections {}
foreach name [lsort [dict keys $buses]] {
    set bits [dict get $buses $name]
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    lappend declarations "    [dict get $bus_direction $name] $range$name"
    lappend connections "        .$name\($name\)"
}
puts $file [join $declarations ",\n"]
puts $file ");"
puts $file "    $design_name u_$design_name ("
puts $file [join $connections ",\n"]
puts $file "    );"
puts $file "endmodule"
close $file

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set file [open $report w]
puts $file "$design_name.lef read in OpenROAD: $width x $height um, [dict size $lef_pins] signal pins"
puts $file "sides: $sides"
puts $file "obstructions: [lsort [dict keys $obstruction_layers]]"
puts $file "antenna areas read back on $checked pins"
foreach text $faults {
    puts $file "FAULT $text"
}
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
puts $file "check_lef $design_name: $verdict, [llength $faults] faults"
close $file
puts "check_lef $design_name: $verdict, [llength $faults] faults"
foreach text [lrange $faults 0 9] {
    puts "  $text"
}
if {[llength $faults]} {
    exit 1
}
