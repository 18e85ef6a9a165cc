# ============================================================================
# insertion_table.tcl - the top's clock insertion delays by mode and corner
# ============================================================================

# Runs in tclsh, after port_timing.tcl and timing_model.tcl. The model's
# clock tree paths end at the partition pins, so the figures that the SoC
# needs come from the level's own timing.

set project_dir [file normalize [file join [file dirname [info script]] .. ..]]
set handoff_dir $project_dir/build/handoff
set corners     {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}

proc read_rows {file} {
    set channel [open $file]
    set header [split [gets $channel] \t]
    set rows {}
    while {[gets $channel line] >= 0} {
        set row {}
        foreach key $header value [split $line \t] {
            dict set row $key $value
        }
        lappend rows $row
    }
    close $channel
    return $rows
}

# Rising-edge min and max clock tree path of each clock pin of a model
proc model_trees {file} {
    set channel [open $file]
    set trees {}
    set pin ""
    set kind ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set kind ""
        } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> kind]} {
        } elseif {$kind ne "" && [regexp {values\("([-0-9.e]+)"\)} $line -> value]} {
            if {![dict exists $trees $pin $kind]} {
                dict set trees $pin $kind $value
            }
            set kind ""
        }
    }
    close $channel
    return $trees
}

set lines {}
lappend lines "Clock insertion delay of cell_search, ns, rising edge, from the clock port"
lappend lines "(port_timing.tcl and timing_model.tcl on the hand-off SPEF, 5% derates)."
lappend lines ""
lappend lines "  own: the top's registers and SRAMs, earliest, mean and latest"
lappend lines "  partitions: the partitions' registers, through their models' clock tree paths"
lappend lines "  reference: the register that the budgets count from, early and late"
lappend lines "  model: min and max clock tree path that the Liberty model carries"
lappend lines "  rpt_clk: the forwarded clock at its output port, early and late as own_min, own_max"
lappend lines ""
lappend lines [format "%-6s %-16s %-9s %7s %7s %7s   %7s %7s   %7s %7s   %7s %7s" \
    mode corner clock own_min mean own_max part_min part_max ref_early ref_late model_min model_max]
foreach mode {func shift} {
    set label [expr {$mode eq "func" ? "" : "${mode}_"}]
    foreach corner $corners {
        set trees [model_trees $handoff_dir/lib/cell_search_$label$corner.lib]
        foreach row [read_rows $handoff_dir/timing/clocks_cell_search_$label$corner.tsv] {
            set clock [dict get $row clock]
            set source [dict get $row source]
            if {[dict get $row port_early_ns] ne "-"} {
                lappend lines [format "%-6s %-16s %-9s %7s %7s %7s   %7s %7s   %7s %7s   %7s %7s" \
                    $mode $corner $clock [dict get $row port_early_ns] - [dict get $row port_late_ns] - - - - - -]
                continue
            }
            set model_min -
            set model_max -
            if {[dict exists $trees $source min]} {
                set model_min [dict get $trees $source min]
                set model_max [dict get $trees $source max]
            }
            lappend lines [format "%-6s %-16s %-9s %7s %7s %7s   %7s %7s   %7s %7s   %7s %7s" \
                $mode $corner $clock [dict get $row min_ns] [dict get $row mean_ns] [dict get $row max_ns] \
                [dict get $row partition_min_ns] [dict get $row partition_max_ns] \
                [dict get $row reference_early_ns] [dict get $row reference_late_ns] $model_min $model_max]
        }
    }
}
set channel [open $handoff_dir/timing/cell_search_insertion.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
