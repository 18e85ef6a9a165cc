# ============================================================================
# antenna_lef.tcl - antenna areas of a level's pins in its LEF
# ============================================================================

# Gate and diffusion area of every pin in the given LEFs, as a dict of
# MACRO PIN {gate AREA diff AREA}. A pin that lists an area on several layers
# names the same devices each time, so the largest entry stands.
proc antenna_lef_figures {lef_files} {
    set figures [dict create]
    foreach file $lef_files {
        set channel [open $file]
        set macro ""
        set pin ""
        while {[gets $channel line] >= 0} {
            set words [regexp -all -inline {\S+} $line]
            switch -- [lindex $words 0] {
                MACRO {
                    set macro [lindex $words 1]
                    set pin ""
                }
                PIN {
                    set pin [lindex $words 1]
                }
                END {
                    if {[lindex $words 1] eq $pin} {
                        set pin ""
                    }
                }
                ANTENNAGATEAREA -
                ANTENNADIFFAREA {
                    if {$macro eq "" || $pin eq ""} {
                        error "$file: [lindex $words 0] outside a macro's pin"
                    }
                    set kind [expr {[lindex $words 0] eq "ANTENNAGATEAREA" ? "gate" : "diff"}]
                    set area [lindex $words 1]
                    if {![string is double -strict $area]} {
                        error "$file: $macro/$pin: unreadable line: $line"
                    }
                    if {![dict exists $figures $macro $pin $kind] ||
                        [dict get $figures $macro $pin $kind] < $area} {
                        dict set figures $macro $pin $kind $area
                    }
                }
            }
        }
        close $channel
    }
    return $figures
}

# Gate and diffusion area that each signal port of the loaded block meets on
# its own net: the sum over every instance pin, kit cells, SRAMs and
# hardened blocks alike, as the figure LEFs give them. The dict holds
# PORT {gate AREA diff AREA layer LAYER}.
proc antenna_lef_port_areas {figure_lefs} {
    set figures [antenna_lef_figures $figure_lefs]
    set block [ord::get_db_block]
    set areas [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set port [$bterm getName]
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            error "port $port has no net"
        }
        set gate 0.0
        set diff 0.0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            set pin [[$iterm getMTerm] getName]
            if {![dict exists $figures [$master getName] $pin]} {
                error "port $port: no antenna area for [$master getName]/$pin in the figure LEFs"
            }
            set figure [dict get $figures [$master getName] $pin]
            if {[dict exists $figure gate]} {
                set gate [expr {$gate + [dict get $figure gate]}]
            }
            if {[dict exists $figure diff]} {
                set diff [expr {$diff + [dict get $figure diff]}]
            }
        }

        # Inputs need the gates behind them, outputs their driver
        set direction [$bterm getIoType]
        if {$direction eq "INPUT" && $gate == 0} {
            error "input $port reaches no gate with an antenna area"
        }
        if {$direction eq "OUTPUT" && $diff == 0} {
            error "output $port has no driver with an antenna area"
        }
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            error "port $port has no pin shape"
        }
        set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
        dict set areas $port [dict create gate $gate diff $diff layer $layer]
    }
    return $areas
}

# Copies SOURCE to TARGET with the antenna areas of the loaded block's ports
# (antenna_lef_port_areas) in each PIN of its MACRO, in place of any that
# SOURCE had; the areas are returned.
proc add_antenna_lef {source target figure_lefs} {
    set areas [antenna_lef_port_areas $figure_lefs]
    set design [[ord::get_db_block] getName]

    set input [open $source]
    set output [open $target w]
    set macro ""
    set pin ""
    set written {}
    while {[gets $input line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        set keyword [lindex $words 0]
        if {$keyword eq "MACRO"} {
            set macro [lindex $words 1]
        } elseif {$keyword eq "PIN" && $macro eq $design} {
            set pin [lindex $words 1]
        } elseif {$keyword eq "END" && [lindex $words 1] eq $pin} {
            set pin ""
        }

        # Old figures go, new ones come ahead of the pin's first shape
        if {$pin ne "" && [string match ANTENNA* $keyword]} continue
        if {$pin ne "" && $keyword eq "PORT" && [dict exists $areas $pin] && $pin ni $written} {
            set area [dict get $areas $pin]
            set layer [dict get $area layer]
            if {[dict get $area diff] > 0} {
                puts $output [format "    ANTENNADIFFAREA %.4f LAYER %s ;" [dict get $area diff] $layer]
            }
            if {[dict get $area gate] > 0} {
                puts $output "    ANTENNAMODEL OXIDE1 ;"
                puts $output [format "      ANTENNAGATEAREA %.4f LAYER %s ;" [dict get $area gate] $layer]
            }
            lappend written $pin
        }
        puts $output $line
    }
    close $input
    close $output

    set missing [lmap port [dict keys $areas] { if {$port in $written} continue; set port }]
    if {[llength $missing]} {
        file delete $target
        error "$source: no PIN of $design for [llength $missing] ports, first: [lrange $missing 0 4]"
    }
    return $areas
}
