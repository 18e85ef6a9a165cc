# ============================================================================
# power_breakdown.tcl - workload power by unit, kind and clock
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

proc fail_run {message} {
    puts "FAIL $message"
    puts "power-breakdown: FAIL"
    exit 1
}

foreach name {POWER_RUN POWER_DB POWER_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_run "$name not set"
    }
}
set run_dir  $::env(POWER_RUN)
set database $::env(POWER_DB)
set out_dir  $::env(POWER_DIR)
file mkdir $out_dir

# Roots of the trees, and the cells that pass a clock on
set clock_ports    {clk_core clk_adc pclk}
set buffer_pattern {^sg13g2_(buf|inv|dlygate)}
set gate_pattern   {^sg13g2_slgcp_}
set mux_pattern    {^sg13g2_mux2_}
set diode_pattern  {^sg13g2_antenna}

# ----------------------------------------------------------------------------
# The run's power inputs: views, database, parasitics and activity
# ----------------------------------------------------------------------------

set power_script $run_dir/power/power.tcl
set power_table  $run_dir/power/instances.tsv
set port_loads   $run_dir/power/ports.sdc
foreach file [list $database $power_script $power_table $port_loads] {
    if {![file readable $file]} {
        fail_run "no file $file"
    }
}

# The run's own script names its views, parasitics and activity
namespace eval ::so {}
set stream [open $power_script]
foreach line [split [read $stream] \n] {
    if {[regexp {^set ::so::(libs|spef|annotate) } $line]} {
        eval $line
    }
}
close $stream
foreach name {libs spef annotate} {
    if {![info exists ::so::$name]} {
        fail_run "$power_script: no ::so::$name"
    }
}
foreach file [list {*}$::so::libs $::so::spef $::so::annotate] {
    if {![file readable $file]} {
        fail_run "no file $file, named in $power_script"
    }
}

foreach lib $::so::libs {
    read_liberty $lib
}
read_db $database
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $port_loads
source $::so::annotate

# ----------------------------------------------------------------------------
# Instance power of the run, W
# ----------------------------------------------------------------------------

set stream [open $power_table]
set header "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
if {[gets $stream] ne $header} {
    fail_run "$power_table: header is not $header"
}
set line_number 1
while {[gets $stream line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        fail_run "$power_table, line $line_number unparsed: $line"
    }
    foreach value [lrange $fields 2 5] {
        if {![string is double -strict $value]} {
            fail_run "$power_table, line $line_number unparsed: $line"
        }
    }
    set power([lindex $fields 0]) [lrange $fields 2 5]
}
close $stream
if {![array size power]} {
    fail_run "$power_table holds no instance"
}

# ----------------------------------------------------------------------------
# Instances of the database
# ----------------------------------------------------------------------------

proc plain {name} {
    return [string map {\\ {}} $name]
}

# First level of the instance path; cells at the level's top are glue, and
# a partition is its own unit
proc unit_of {name} {
    global kind
    set parts [split $name /]
    if {[info exists kind($name)] && $kind($name) eq "partition"} {
        return $name
    }
    return [expr {[llength $parts] > 1 ? [lindex $parts 0] : "glue"}]
}

set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
    set name   [plain [$inst getName]]
    set master [$inst getMaster]
    if {![info exists power($name)]} {
        fail_run "$name of $database has no row in $power_table"
    }
    set cell($name) [$master getName]
    if {[$master getType] eq "BLOCK"} {
        set kind($name) [expr {[$master getName] in $sram_masters ? "sram" : "partition"}]
    } elseif {[$master isSequential] && ![regexp $gate_pattern [$master getName]]} {
        set kind($name) flop
    } else {
        set kind($name) logic
    }
    if {$kind($name) eq "partition"} {
        lappend partitions $name
    }
}
if {[array size cell] != [array size power]} {
    fail_run "[array size cell] instances in $database, [array size power] rows in $power_table"
}

# At the top, a partition's clock pin weighs as many sinks as it feeds inside
set pin_weight [dict create]
if {[llength $partitions]} {
    if {![info exists ::env(POWER_PARTITION)] || ![file readable $::env(POWER_PARTITION)/clock_pins.tsv]} {
        fail_run "partitions [join $partitions], and no clock_pins.tsv of the partition's breakdown in POWER_PARTITION"
    }
    set stream [open $::env(POWER_PARTITION)/clock_pins.tsv]
    while {[gets $stream line] >= 0} {
        if {![regexp {^(\S+)\t(\d+)$} $line -> port weight] || $weight < 1} {
            fail_run "$::env(POWER_PARTITION)/clock_pins.tsv unparsed: $line"
        }
        dict set pin_weight $port $weight
    }
    close $stream
}

# ----------------------------------------------------------------------------
# Clock trees, traced from the clock ports through the database
# ----------------------------------------------------------------------------

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# A clock multiplexer passes A0 in func, where the test enable is low; its
# A1 is a load of the scan-shift branch of clk_core
proc tree_kind {master pin} {
    global buffer_pattern gate_pattern mux_pattern
    if {[regexp $buffer_pattern $master]} { return buffer }
    if {[regexp $gate_pattern $master] && $pin eq "CLK"} { return gate }
    if {[regexp $mux_pattern $master] && $pin eq "A0"} { return mux }
    return ""
}

proc gate_clock {name clock} {
    if {[regexp {div2} $name]} { return clk_div2 }
    if {[regexp {div4} $name]} { return clk_div4 }
    if {[regexp {core} $name]} { return $clock }
    fail_run "clock gate $name is neither core, div2 nor div4"
}

# Sinks below a net, as weights by unit and clock. Every load that is not a
# tree cell is a sink: flop and SRAM clock pins, partition pins, ports. A tree
# cell that drives no sink (a tree builder's dummy load) is shared like the
# net that it loads. Antenna diodes are neither.
proc trace {net clock parent} {
    global cell kind pin_weight tree_sinks tree_parent tree_kind_of sink_of extra_power diode_pattern
    set below [dict create]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [plain [[$iterm getInst] getName]]
        set pin  [[$iterm getMTerm] getName]
        if {[regexp $diode_pattern $cell($name)]} continue
        set tree [tree_kind $cell($name) $pin]
        if {$tree ne ""} {
            if {[info exists tree_kind_of($name)]} {
                fail_run "$name reached twice by the clock trace"
            }
            set tree_kind_of($name) $tree
            set next [expr {$tree eq "gate" ? [gate_clock $name $clock] : $clock}]
            set out  [output_net [$iterm getInst]]
            set sinks [expr {$out eq "NULL" ? {} : [trace $out $next $name]}]
            if {![dict size $sinks]} {
                lappend extra_power($parent) $name
                continue
            }
            set tree_sinks($name)  $sinks
            set tree_parent($name) $parent
            dict for {key weight} $sinks {
                dict incr below $key $weight
            }
            continue
        }
        set weight 1
        if {$kind($name) eq "partition"} {
            if {![dict exists $pin_weight $pin]} {
                fail_run "clock reaches $name/$pin, which the partition's breakdown does not list"
            }
            set weight [dict get $pin_weight $pin]
        }
        set key [list [unit_of $name] $clock]
        dict incr below $key $weight
        lappend sink_of($name) [list $pin $clock $parent $weight]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            dict incr below [list glue $clock] 1
        }
    }
    return $below
}

set port_sinks [dict create]
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} continue
    set root "port $port"
    set tree_sinks($root) [trace [$bterm getNet] $port $root]
    set tree_parent($root) ""
    set total 0
    dict for {key weight} $tree_sinks($root) {
        incr total $weight
    }
    dict set port_sinks $port $total
}
if {![array size tree_kind_of] || ![array size sink_of]} {
    fail_run "no clock tree cell or sink traced from [join $clock_ports {, }]"
}

# Every flop and SRAM hangs from one traced clock pin
foreach name [array names kind] {
    if {$kind($name) in {flop sram} && ![info exists sink_of($name)]} {
        fail_run "$cell($name) $name is on no clock traced from [join $clock_ports {, }]"
    }
}

set stream [open $out_dir/clock_pins.tsv w]
dict for {port weight} $port_sinks {
    puts $stream "$port\t$weight"
}
close $stream

# ----------------------------------------------------------------------------
# Clock-pin internal power of flops and SRAMs
# ----------------------------------------------------------------------------

# With every other pin of a flop or SRAM still at its duty but toggling
# never, its internal power is what its clock pin alone costs: the clock
# edges, and for an SRAM the access energy of each state of its enables.
# Every duty is read before the first is set, since a change sends the timer
# through the whole design's activity again at the next read.
set sta_instances [dict create]
set quiet_pins {}
foreach inst [sta::network_leaf_instances] {
    set name [plain [get_full_name $inst]]
    if {![info exists sink_of($name)] || $kind($name) ni {flop sram}} continue
    dict set sta_instances $name $inst
    set clock_pin [lindex $sink_of($name) 0 0]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [get_property $pin lib_pin_name] eq $clock_pin} continue
        lappend quiet_pins $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $quiet_pins {
    sta::set_power_pin_activity $pin 0 $duty
}
# A few flops' other pins give a few ppm below zero, so the check leaves 1%
dict for {name inst} $sta_instances {
    set clock_internal($name) [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
    if {$clock_internal($name) > [lindex $power($name) 0] * 1.01 + 1e-15} {
        fail_run "$name: clock pin alone $clock_internal($name) W, above its internal power [lindex $power($name) 0] W"
    }
}
if {[dict size $sta_instances] != [llength [array names clock_internal]]} {
    fail_run "clock-pin power of [array size clock_internal] of [dict size $sta_instances] clocked instances"
}

# ----------------------------------------------------------------------------
# Tree power shared out by sinks
# ----------------------------------------------------------------------------

proc total_weight {sinks} {
    set total 0
    dict for {key weight} $sinks {
        incr total $weight
    }
    return $total
}

# Power of a tree cell with the dummy loads on its output net
proc tree_power {name} {
    global power extra_power
    set total [expr {[info exists power($name)] ? [lindex $power($name) 3] : 0.0}]
    if {[info exists extra_power($name)]} {
        foreach dummy $extra_power($name) {
            set total [expr {$total + [lindex $power($dummy) 3]}]
        }
    }
    return $total
}

set kinds {tree gates flop_clock flop_other flop_switching logic sram}
set units {}
proc add {unit column value} {
    global table units
    if {$unit ni $units} {
        lappend units $unit
    }
    if {![info exists table($unit,$column)]} {
        set table($unit,$column) 0.0
    }
    set table($unit,$column) [expr {$table($unit,$column) + $value}]
}

foreach name [array names tree_sinks] {
    set total  [tree_power $name]
    set weight [total_weight $tree_sinks($name)]
    set rate($name) [expr {$total / $weight}]
    set column [expr {[info exists tree_kind_of($name)] && $tree_kind_of($name) eq "gate" ? "gates" : "tree"}]
    dict for {key share} $tree_sinks($name) {
        lassign $key unit clock
        add $unit $column [expr {$total * $share / $weight}]
        add $unit clock_$clock [expr {$total * $share / $weight}]
    }
}

# Share of one sink in every tree cell above it, and in the cells below its
# last gate or multiplexer alone, which a gate at the sink's own root would
# stop
proc sink_share {parent weight} {
    global rate tree_parent tree_kind_of
    set whole  0.0
    set branch 0.0
    set below  1
    for {set name $parent} {$name ne ""} {set name $tree_parent($name)} {
        if {[info exists tree_kind_of($name)] && $tree_kind_of($name) in {gate mux}} {
            set below 0
        }
        set whole [expr {$whole + $rate($name) * $weight}]
        if {$below} {
            set branch [expr {$branch + $rate($name) * $weight}]
        }
    }
    return [list $whole $branch]
}

set stream [open $out_dir/sinks.tsv w]
puts $stream "instance\tcell\tunit\tpin\tclock\tclock_pin_mw\tinternal_mw\tswitching_mw\ttotal_mw\ttree_mw\tbranch_mw"
foreach name [lsort [array names sink_of]] {
    foreach sink $sink_of($name) {
        lassign $sink pin clock parent weight
        lassign [sink_share $parent $weight] whole branch
        lassign $power($name) internal switching leakage total
        set clock_pin [expr {[info exists clock_internal($name)] ? $clock_internal($name) : 0.0}]
        puts $stream [join [list $name $cell($name) [unit_of $name] $pin $clock \
            {*}[lmap value [list $clock_pin $internal $switching $total $whole $branch] {format %.6g [expr {1e3 * $value}]}]] \t]
    }
}
close $stream

# ----------------------------------------------------------------------------
# Every other instance by its own unit and kind
# ----------------------------------------------------------------------------

foreach name [array names power] {
    if {[info exists tree_kind_of($name)]} continue
    lassign $power($name) internal switching leakage total
    set unit [unit_of $name]
    switch $kind($name) {
        flop {
            add $unit flop_clock $clock_internal($name)
            add $unit flop_other [expr {$internal - $clock_internal($name) + $leakage}]
            add $unit flop_switching $switching
        }
        sram {
            add $unit sram $total
        }
        partition {
            add $unit logic 0.0
        }
        default {
            add $unit logic $total
        }
    }
}

# ----------------------------------------------------------------------------
# Tables, mW, units by their total
# ----------------------------------------------------------------------------

proc value {unit column} {
    global table
    return [expr {[info exists table($unit,$column)] ? 1e3 * $table($unit,$column) : 0.0}]
}

proc value_total {column} {
    global units
    return [tcl::mathop::+ {*}[lmap unit $units {value $unit $column}]]
}

proc write_table {file title units columns} {
    set labels [lmap column $columns {regsub {^clock_} $column {}}]
    set stream [open $file w]
    puts $stream [join [list unit {*}[lmap label $labels {string cat $label _mw}] total_mw] \t]
    puts [format "%-22s%s%10s" $title [join [lmap label $labels {format %15s $label}] ""] total]
    set sums [lrepeat [llength $columns] 0.0]
    foreach unit $units {
        set row [lmap column $columns {value $unit $column}]
        set sums [lmap sum $sums value $row {expr {$sum + $value}}]
        puts $stream [join [list $unit {*}[lmap value $row {format %.4f $value}] [format %.4f [tcl::mathop::+ {*}$row]]] \t]
        puts [format "%-22s%s%10.3f" $unit [join [lmap value $row {format %15.3f $value}] ""] [tcl::mathop::+ {*}$row]]
    }
    puts $stream [join [list total {*}[lmap sum $sums {format %.4f $sum}] [format %.4f [tcl::mathop::+ {*}$sums]]] \t]
    puts [format "%-22s%s%10.3f" total [join [lmap sum $sums {format %15.3f $sum}] ""] [tcl::mathop::+ {*}$sums]]
    puts ""
    close $stream
    return [tcl::mathop::+ {*}$sums]
}

set clocks {}
foreach clock {clk_core clk_div2 clk_div4 clk_adc pclk} {
    if {[llength [array names table *,clock_$clock]]} {
        lappend clocks $clock
    }
}
set ranked [lsort -real -decreasing -index 1 [lmap unit $units {
    list $unit [tcl::mathop::+ {*}[lmap column $kinds {value $unit $column}]]
}]]
set units [lmap pair $ranked {lindex $pair 0}]
set grand [write_table $out_dir/units.tsv unit $units $kinds]
set clock_grand [write_table $out_dir/clocks.tsv "tree and gates" $units [lmap clock $clocks {string cat clock_ $clock}]]

# Shares must add up to the run's own table
set table_total 0.0
foreach name [array names power] {
    set table_total [expr {$table_total + 1e3 * [lindex $power($name) 3]}]
}
if {$grand <= 0 || abs($grand - $table_total) > 1e-6 * $table_total} {
    fail_run [format "breakdown %.6f mW against %.6f mW in %s" $grand $table_total $power_table]
}
set tree_total [expr {[value_total tree] + [value_total gates]}]
if {abs($clock_grand - $tree_total) > 1e-6 * $tree_total} {
    fail_run [format "tree by clock %.6f mW against %.6f mW by unit" $clock_grand $tree_total]
}
puts [format "power-breakdown: %s %.3f mW, %d tree cells, %d sinks, tables in %s" \
    $level $grand [array size tree_kind_of] [array size sink_of] $out_dir]
