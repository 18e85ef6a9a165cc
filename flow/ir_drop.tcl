# ============================================================================
# ir_drop.tcl - static IR drop of partition and top together
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# Supply and limit of the specification's power section, and the corner at
# which sign-off takes its power
set supply      1.2
set limit_pct   3.0
set share_pct   1.5
set corner      typ

proc fail_run {message} {
    puts "FAIL $message"
    puts "ir-drop: FAIL"
    exit 1
}

foreach name {IR_DB IR_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_run "$name not set"
    }
}
set database $::env(IR_DB)
set out_dir  $::env(IR_DIR)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Database and power
# ----------------------------------------------------------------------------

if {![file readable $database]} {
    fail_run "no database $database"
}
read_libraries $corner
read_db $database

# The solver adds set_pdnsim_inst_power to the timer's own figure, so with a
# table the timer has no clock and no activity and gives leakage alone
set table ""
if {[info exists ::env(IR_POWER_TABLE)]} {
    set table $::env(IR_POWER_TABLE)
}
if {$table eq ""} {
    read_sdc_strict $project_dir/$sdc_file(func)
    set_parasitics_model
    estimate_parasitics -placement
} else {
    set_power_activity -global -density 0.0 -duty 0.0
    set_power_activity -input -density 0.0 -duty 0.0
}

# Instance power from a table of the level's workload run (instance and
# total power, in W or mW by the column's name), or with the timer's default
# activity while the level has no final netlist. Rows of no power (fill, and
# diodes whose Liberty gives a few pW below zero) are passed over, and at the
# top the partitions take their own run's power.
set power_source vectorless
if {$table ne ""} {
    if {![file readable $table]} {
        fail_run "no power table $table"
    }
    set power_source "workload table $table"
    set stream [open $table]
    set header [split [gets $stream] "\t"]
    set name_column [lsearch -regexp $header {^(instance|inst|name)$}]
    set power_column [lsearch -regexp $header {^(total|power)_(w|mw)$}]
    if {$name_column < 0 || $power_column < 0} {
        fail_run "power table $table: no instance or total power column in its header"
    }
    set to_watts [expr {[string match *_mw [lindex $header $power_column]] ? 1e-3 : 1.0}]
    set block [ord::get_db_block]
    set assigned 0
    set idle 0
    set table_w 0.0
    set line_number 1
    while {[gets $stream line] >= 0} {
        incr line_number
        if {[string trim $line] eq ""} continue
        set fields [split $line "\t"]
        set name  [lindex $fields $name_column]
        set value [lindex $fields $power_column]
        if {![string is double -strict $value]} {
            fail_run "power table $table, line $line_number unparsed: $line"
        }
        if {$value <= 0} {
            incr idle
            continue
        }

        # The table gives bus indices bare, the database escaped
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set name [string map {[ \\[ ] \\]} $name]
            set inst [$block findInst $name]
        }
        if {$inst eq "NULL"} {
            fail_run "power table $table, line $line_number: no instance $name in $database"
        }
        if {$level eq "cell_search" && [[$inst getMaster] getName] eq $partition_master} continue
        set_pdnsim_inst_power -inst $name -power [expr {$value * $to_watts}]
        set table_w [expr {$table_w + $value * $to_watts}]
        incr assigned
    }
    close $stream
    puts [format "power of %d instances from %s, %.3f mW (%d rows of no power)" \
        $assigned $table [expr {1000.0 * $table_w}] $idle]
}

# ----------------------------------------------------------------------------
# Partitions at the top: each takes the power of the partition's own run
# ----------------------------------------------------------------------------

proc read_summary {file} {
    if {![file readable $file]} {
        fail_run "no partition result $file"
    }
    set stream [open $file]
    set summary [dict create]
    while {[gets $stream line] >= 0} {
        if {![regexp {^(\S+)\s+(\S+)} $line -> key value]} {
            fail_run "$file: unparsed line: $line"
        }
        dict set summary $key $value
    }
    close $stream
    foreach key {power_w VDD_drop_v VSS_drop_v} {
        if {![dict exists $summary $key] || ![string is double -strict [dict get $summary $key]]} {
            fail_run "$file: no $key"
        }
    }
    return $summary
}

if {$level eq "cell_search"} {
    set partition [read_summary $out_dir/channel.ir]
    set partitions {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $partition_master} {
            lappend partitions [$inst getName]
        }
    }
    if {[llength $partitions] != 4} {
        fail_run "[llength $partitions] instances of $partition_master in $database, expected 4"
    }
    foreach name $partitions {
        set_pdnsim_inst_power -inst $name -power [dict get $partition power_w]
    }
    puts [format "partitions at %.3f mW each" [expr {1000.0 * [dict get $partition power_w]}]]
}

# ----------------------------------------------------------------------------
# Analysis, fed at the level's supply pins
# ----------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

foreach net {VDD VSS} {
    utl::teeStringBegin
    set failed [catch {analyze_power_grid -net $net -voltage_file $out_dir/${level}_$net.csv} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        fail_run "analyze_power_grid $net: $message"
    }
    if {![regexp {Worstcase IR drop:\s*(\S+) V} $log -> drop($net)] ||
        ![regexp {Total power\s*:\s*(\S+) W} $log -> power($net)] ||
        ![string is double -strict $drop($net)] || ![string is double -strict $power($net)]} {
        fail_run "analyze_power_grid $net: no worst drop or power in its report"
    }
}

# ----------------------------------------------------------------------------
# Partition: its own worst drop, kept for the top
# ----------------------------------------------------------------------------

if {$level eq "channel"} {
    set stream [open $out_dir/channel.ir w]
    puts $stream "power_w    $power(VDD)"
    puts $stream "VDD_drop_v $drop(VDD)"
    puts $stream "VSS_drop_v $drop(VSS)"
    puts $stream "database   $database"
    puts $stream "power      [expr {$table eq "" ? "vectorless" : $table}]"
    close $stream
    foreach net {VDD VSS} {
        puts [format "partition %s worst drop %.2f mV (%.2f%%, share %.1f%%), %.3f mW, power %s" \
            $net [expr {1000.0 * $drop($net)}] [expr {100.0 * $drop($net) / $supply}] $share_pct \
            [expr {1000.0 * $power($net)}] $power_source]
    }
    exit 0
}

# ----------------------------------------------------------------------------
# Top: the die's worst node
# ----------------------------------------------------------------------------

# A node inside a partition drops by the top's drop at its pins plus the
# partition's own, and a node of the top's own grid by the top's figure
# alone, so the die's worst node is the larger of the two
set failures 0
foreach net {VDD VSS} {
    set file $out_dir/${level}_$net.csv
    set stream [open $file]
    set header [split [gets $stream] ,]
    set instance_column [lsearch $header Instance]
    set voltage_column  [lsearch $header Voltage]
    if {$instance_column < 0 || $voltage_column < 0} {
        fail_run "$file: no Instance or Voltage column"
    }
    set pin_drop 0.0
    set pins 0
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        if {[lindex $fields $instance_column] ni $partitions} continue
        set voltage [lindex $fields $voltage_column]
        if {![string is double -strict $voltage]} {
            fail_run "$file: unparsed line: $line"
        }
        set pin_drop [expr {max($pin_drop, $net eq "VDD" ? $supply - $voltage : $voltage)}]
        incr pins
    }
    close $stream
    if {$pins < [llength $partitions]} {
        fail_run "$file: $pins supply pins of the partitions, expected at least [llength $partitions]"
    }

    set partition_drop [dict get $partition ${net}_drop_v]
    set inside [expr {$pin_drop + $partition_drop}]
    set die [expr {max($drop($net), $inside)}]
    set die_pct [expr {100.0 * $die / $supply}]
    set where [expr {$drop($net) >= $inside ? "the top's own grid" : "inside a partition"}]
    puts [format "%s top worst %.2f mV, at the partitions' pins %.2f mV (%d pins), partition %.2f mV, inside a partition %.2f mV, bound %.2f mV" \
        $net [expr {1000.0 * $drop($net)}] [expr {1000.0 * $pin_drop}] $pins [expr {1000.0 * $partition_drop}] \
        [expr {1000.0 * $inside}] [expr {1000.0 * (max($drop($net), $pin_drop) + $partition_drop)}]]
    if {$die_pct > $limit_pct} {
        puts [format "FAIL %s die worst node %.2f mV (%.2f%%, %s), above %.1f%% of %.1f V" \
            $net [expr {1000.0 * $die}] $die_pct $where $limit_pct $supply]
        incr failures
    } else {
        puts [format "ok   %s die worst node %.2f mV (%.2f%%, %s), at most %.1f%% of %.1f V" \
            $net [expr {1000.0 * $die}] $die_pct $where $limit_pct $supply]
    }
}
puts "top power $power_source, partition power [dict get $partition power]"
if {$failures} {
    puts "ir-drop: FAIL"
    exit 1
}
puts "ir-drop: PASS"
