# ============================================================================
# lef_check.tcl - hand-off LEF outline and pins against release 1.0
# ============================================================================

proc fail_run {message} {
    puts "FAIL $message"
    puts "lef-check: FAIL"
    exit 1
}

if {[llength $argv] < 4 || [lindex $argv 0] ni {write compare}} {
    fail_run "usage: lef_check.tcl write|compare TABLE FOLDER LEVEL..."
}
lassign $argv action table_file lef_folder
set levels [lrange $argv 3 end]

# ----------------------------------------------------------------------------
# Reading a LEF
# ----------------------------------------------------------------------------

proc number {text} {
    if {![string is double -strict $text]} {
        error "not a number: $text"
    }
    return [format %.3f $text]
}

# Tokens up to the next ";", which is dropped
proc statement {} {
    global tokens position
    set words {}
    while {$position < [llength $tokens]} {
        set word [lindex $tokens $position]
        incr position
        if {$word eq ";"} {
            return $words
        }
        lappend words $word
    }
    error "file ends inside a statement: $words"
}

proc next_token {} {
    global tokens position
    if {$position >= [llength $tokens]} {
        error "file ends early"
    }
    set word [lindex $tokens $position]
    incr position
    return $word
}

proc skip_to_end {name} {
    while {1} {
        if {[next_token] eq "END" && [next_token] eq $name} {
            return
        }
    }
}

# Rows of one port: its shapes, corners in order
proc read_port {level pin} {
    set rows {}
    set layer ""
    while {1} {
        set keyword [next_token]
        switch -- $keyword {
            END {
                return $rows
            }
            LAYER {
                set layer [lindex [statement] 0]
            }
            RECT {
                set words [statement]
                if {[lindex $words 0] eq "MASK"} {
                    set words [lrange $words 2 end]
                }
                if {[llength $words] != 4} {
                    error "pin $pin: RECT $words"
                }
                lassign [lmap word $words {number $word}] x1 y1 x2 y2
                set box [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] \
                             [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
                if {$layer eq ""} {
                    error "pin $pin: RECT before any LAYER"
                }
                lappend rows [list $level pin $pin shape "$layer [lmap value $box {format %.3f $value}]"]
            }
            POLYGON {
                lappend rows [list $level pin $pin polygon "$layer [lmap word [statement] {number $word}]"]
            }
            VIA - CLASS {
                lappend rows [list $level pin $pin [string tolower $keyword] [join [statement]]]
            }
            default {
                error "pin $pin: unparsed PORT statement $keyword"
            }
        }
    }
}

# Antenna areas follow the cells behind a pin and are not part of the
# slot, so they are read past
proc read_pin {level pin} {
    set rows {}
    while {1} {
        set keyword [next_token]
        switch -glob -- $keyword {
            END {
                if {[next_token] ne $pin} {
                    error "pin $pin: END of another pin"
                }
                return $rows
            }
            DIRECTION - USE - SHAPE {
                lappend rows [list $level pin $pin [string tolower $keyword] [join [statement]]]
            }
            ANTENNA* {
                statement
            }
            PORT {
                lappend rows {*}[read_port $level $pin]
            }
            default {
                error "pin $pin: unparsed statement $keyword"
            }
        }
    }
}

# Obstructions are not compared: the abstract's bloat follows the
# placement, and the integration notes promise only their layers
proc read_macro {level name} {
    set rows {}
    set pins 0
    while {1} {
        set keyword [next_token]
        switch -- $keyword {
            END {
                if {[next_token] ne $name} {
                    error "macro $name: END of another macro"
                }
                return [list $rows $pins]
            }
            CLASS - FOREIGN - SYMMETRY - SITE {
                lappend rows [list $level macro $name [string tolower $keyword] [join [statement]]]
            }
            ORIGIN {
                lappend rows [list $level macro $name origin [lmap word [statement] {number $word}]]
            }
            SIZE {
                set words [statement]
                if {[llength $words] != 3 || [lindex $words 1] ne "BY"} {
                    error "macro $name: SIZE $words"
                }
                lappend rows [list $level macro $name size "[number [lindex $words 0]] [number [lindex $words 2]]"]
            }
            PIN {
                lappend rows {*}[read_pin $level [next_token]]
                incr pins
            }
            OBS {
                while {[next_token] ne "END"} {}
            }
            default {
                error "macro $name: unparsed statement $keyword"
            }
        }
    }
}

# Rows of the level's macro, and its pin count by a plain count of the
# file's PIN lines as well as by the parser
proc read_lef {level file} {
    global tokens position
    if {![file readable $file]} {
        error "no LEF $file"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set tokens [regexp -all -inline {\S+} [string map {";" " ; "} $text]]
    set position 0
    set result ""
    while {$position < [llength $tokens]} {
        set keyword [next_token]
        switch -- $keyword {
            VERSION - BUSBITCHARS - DIVIDERCHAR - NAMESCASESENSITIVE - MANUFACTURINGGRID {
                statement
            }
            UNITS - PROPERTYDEFINITIONS {
                skip_to_end $keyword
            }
            MACRO {
                set name [next_token]
                set macro [read_macro $level $name]
                if {$name eq $level} {
                    set result $macro
                }
            }
            END {
                if {[next_token] ne "LIBRARY"} {
                    error "END outside a macro"
                }
            }
            default {
                error "unparsed statement $keyword"
            }
        }
    }
    if {$result eq ""} {
        error "no MACRO $level in $file"
    }
    lassign $result rows pins
    set lines [regexp -all -line {^\s*PIN\s+\S+\s*$} $text]
    if {$pins != $lines} {
        error "$pins pins read, $lines PIN lines in $file"
    }
    lappend rows [list $level macro $level pins $pins]
    return $rows
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set columns {level object name field value}

proc read_table {file} {
    global columns
    if {![file readable $file]} {
        error "no table $file"
    }
    set channel [open $file]
    set rows {}
    set header 0
    set line_number 0
    while {[gets $channel line] >= 0} {
        incr line_number
        if {[string match "#*" $line]} continue
        set fields [split $line \t]
        if {!$header} {
            if {$fields ne $columns} {
                error "$file, line $line_number: header [join $fields { }], expected [join $columns { }]"
            }
            set header 1
            continue
        }
        if {[llength $fields] != [llength $columns]} {
            error "$file, line $line_number unparsed: $line"
        }
        lappend rows $fields
    }
    close $channel
    if {!$header} {
        error "$file: no header"
    }
    return $rows
}

proc write_table {file folder levels} {
    global columns
    set rows {}
    set sources {}
    foreach level $levels {
        set lef $folder/$level.lef
        lappend rows {*}[read_lef $level $lef]
        lappend sources [format "#   %-16s sha256 %s" $level.lef [lindex [exec sha256sum $lef] 0]]
    }
    set channel [open $file w]
    puts $channel "# [string repeat = 76]"
    puts $channel "# [file tail $file] - outline and pins of release 1.0's hand-off LEFs"
    puts $channel "# [string repeat = 76]"
    puts $channel "# Generated by flow/handoff/lef_check.tcl write (make lef-table) from"
    puts $channel [join $sources \n]
    puts $channel "# of release 1.0's hand-off folder (lef/); never edited by hand."
    puts $channel [join $columns \t]
    foreach row [lsort $rows] {
        puts $channel [join $row \t]
    }
    close $channel
    return [llength $rows]
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# Every table row that the LEF lacks and every LEF row that the table lacks
proc differences {expected found} {
    set count [dict create]
    foreach row $expected {
        dict incr count [join $row \t] 1
    }
    foreach row $found {
        dict incr count [join $row \t] -1
    }
    set lines {}
    dict for {row balance} $count {
        set text [join [lrange [split $row \t] 1 end] " "]
        for {set index 0} {$index < abs($balance)} {incr index} {
            lappend lines [list $text [expr {$balance > 0 ? "release 1.0" : "new LEF    "}]]
        }
    }
    return [lsort -index 0 $lines]
}

proc compare_level {level table_rows folder} {
    set expected [lsearch -all -inline -index 0 -exact $table_rows $level]
    if {![llength $expected]} {
        return [list "FAIL table has no row of $level"]
    }

    # The table's own completeness: its pin rows against its pin count
    set counted [lsearch -inline -exact -index 3 [lsearch -all -inline -exact -index 1 $expected macro] pins]
    set named [lsort -unique [lmap row [lsearch -all -inline -exact -index 1 $expected pin] {lindex $row 2}]]
    if {$counted eq "" || [lindex $counted 4] != [llength $named]} {
        return [list "FAIL table holds [llength $named] pins of $level, its pin count says [lindex $counted 4]"]
    }

    if {[catch {read_lef $level $folder/$level.lef} found]} {
        return [list "FAIL $level: $found"]
    }
    set lines {}
    set rows [differences $expected $found]
    foreach row [lrange $rows 0 19] {
        lassign $row text side
        lappend lines "  $side  $text"
    }
    if {[llength $rows] > 20} {
        lappend lines "  ... [expr {[llength $rows] - 20}] more"
    }
    set size [lindex [lsearch -inline -exact -index 3 $expected size] 4]
    if {[llength $rows]} {
        lassign [lindex $rows 0] text side
        return [linsert $lines 0 "FAIL $level: [llength $rows] rows differ from release 1.0, first only in [string trim $side]: $text"]
    }
    return [list "ok   $level: [llength $expected] rows equal release 1.0's, outline $size um, [llength $named] pins"]
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

if {$action eq "write"} {
    if {[catch {write_table $table_file $lef_folder $levels} written]} {
        fail_run $written
    }
    puts "wrote $written rows to $table_file"
}

if {[catch {read_table $table_file} table_rows]} {
    fail_run $table_rows
}
puts "compared: outline, class, site and symmetry, pin names, direction, use and shapes"
puts "not compared: obstructions, antenna areas"
set failed 0
foreach level $levels {
    set lines [compare_level $level $table_rows $lef_folder]
    puts [join $lines \n]
    if {[string match FAIL* [lindex $lines 0]]} {
        set failed 1
    }
}
set others [lsort -unique [lmap row $table_rows {
    if {[lindex $row 0] in $levels} continue
    lindex $row 0
}]]
if {[llength $others]} {
    puts "FAIL table holds levels not checked: $others"
    set failed 1
}
if {$failed} {
    puts "lef-check: FAIL"
    exit 1
}
puts "lef-check: PASS"
