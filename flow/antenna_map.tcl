# ============================================================================
# antenna_map.tcl - names of the gates that the strict antenna deck marks
# ============================================================================
#
# Reads ANTENNA_DB and the markers of antenna_report.py (ANTENNA_MARKERS,
# gate centres in um in the database's coordinates) and writes
# ANTENNA_MAPPED: each marker with the instance under its centre. On a kit
# cell the input pin nearest to the centre is taken as the gate's pin, with
# its net; on an SRAM or hardened block the marker's coordinates inside the
# block are given, so that the block's own database can be asked in turn.
# A marker under no instance is written as such.

foreach name {ANTENNA_DB ANTENNA_MARKERS ANTENNA_MAPPED} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
read_db $::env(ANTENNA_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Instances by rows of 50 um, so that each marker looks at a few hundred
set bin [expr {50 * $dbu}]
set bins [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set row [expr {[$box yMin] / $bin}]} {$row <= [$box yMax] / $bin} {incr row} {
        dict lappend bins $row $inst
    }
}

set input [open $::env(ANTENNA_MARKERS)]
set output [open $::env(ANTENNA_MAPPED) w]
gets $input header
puts $output "$header\tinstance\tmaster\tpin\tnet\tlocal_x\tlocal_y"
while {[gets $input line] >= 0} {
    set fields [split $line \t]
    lassign $fields rule x y
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set found {- - - - - -}
    set candidates {}
    if {[dict exists $bins [expr {$py / $bin}]]} {
        set candidates [dict get $bins [expr {$py / $bin}]]
    }
    foreach inst $candidates {
        set box [$inst getBBox]
        if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} continue
        set master [$inst getMaster]
        if {[$master isBlock]} {
            # Into the block's own coordinates
            lassign [$inst getOrigin] ox oy
            set dx [expr {$px - $ox}]
            set dy [expr {$py - $oy}]
            switch -- [$inst getOrient] {
                R0   { set lx $dx;            set ly $dy }
                MX   { set lx $dx;            set ly [expr {-$dy}] }
                MY   { set lx [expr {-$dx}];  set ly $dy }
                R180 { set lx [expr {-$dx}];  set ly [expr {-$dy}] }
                default { error "[$inst getName]: orientation [$inst getOrient] is not mapped" }
            }
            set found [list [$inst getName] [$master getName] - - \
                [format %.3f [expr {$lx / double($dbu)}]] [format %.3f [expr {$ly / double($dbu)}]]]
            break
        }
        if {[$master getName] eq "sg13g2_antennanp"} continue
        set best ""
        set distance 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [$iterm getBBox]
            set d [expr {abs(([$pin xMin] + [$pin xMax]) / 2 - $px) + abs(([$pin yMin] + [$pin yMax]) / 2 - $py)}]
            if {$best eq "" || $d < $distance} {
                set best $iterm
                set distance $d
            }
        }
        if {$best eq ""} continue
        set net [$best getNet]
        set found [list [$inst getName] [$master getName] [[$best getMTerm] getName] \
            [expr {$net eq "NULL" ? "-" : [$net getName]}] - -]
        break
    }
    puts $output [join [concat $fields $found] \t]
}
close $input
close $output
puts "antenna_map: $::env(ANTENNA_MAPPED)"
