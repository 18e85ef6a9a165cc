# ============================================================================
# flat_design.tcl - both levels loaded as one design in OpenSTA
# ============================================================================

set project_dir [file normalize [file join [file dirname [info script]] ..]]

# Kit paths, corner names and the top's settings, as the flow stages use
# them; the flow's build folder is only read
set ::env(FLOW_LEVEL) cell_search
if {![info exists ::env(FLOW_BUILD_DIR)]} {
    set ::env(FLOW_BUILD_DIR) $project_dir/build/flat
}
source $project_dir/flow/common.tcl

set mode     $::env(FLAT_MODE)
set corner   $::env(FLAT_CORNER)
set estimate [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE)}]

# Netlists and parasitics as write_spef.tcl leaves them in each level's
# final folder; a placed pair gives estimates only
proc input_folder {name default} {
    if {[info exists ::env($name)]} {
        return [file normalize $::env($name)]
    }
    return $default
}
set top_dir       [input_folder FLAT_TOP_DIR $project_dir/build/cell_search/final]
set partition_dir [input_folder FLAT_CHANNEL_DIR $project_dir/build/channel/final]
set output_dir    [input_folder FLAT_OUTPUT_DIR $::env(FLOW_BUILD_DIR)]
file mkdir $output_dir
set spef_suffix [expr {$estimate ? "_${corner}_estimate.spef" : "_$corner.spef"}]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# One line for each check and session; an estimate never passes. A check
# that cannot run fails with the reason.
proc verdict {check result message} {
    global mode corner estimate
    set label $result
    if {$result eq "PASS" && $estimate} {
        set label ESTIMATE
    } elseif {$estimate} {
        set label "$result (estimate)"
    }
    puts "$check $mode $corner: $label, $message"
    if {$result eq "FAIL"} {
        exit 1
    }
}

# Runs a script and returns what it printed; a warning or error stops the
# check, since a name that matches nothing leaves a path unconstrained
proc strict {check what script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$failed} {
        verdict $check FAIL "$what: $message"
    }
    set warnings [lsearch -all -inline -regexp [split $log "\n"] {^(Warning|Error)}]
    if {[llength $warnings]} {
        verdict $check FAIL "$what: [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
    return $log
}

# Loads on the net of a driver pin or input port, over every level
proc driven_loads {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        return 1
    }
    set loads 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
            incr loads
        }
    }
    $pins finish
    return $loads
}

proc require_file {check file} {
    if {![file exists $file] || [file size $file] == 0} {
        verdict $check FAIL "missing $file"
    }
}

# ----------------------------------------------------------------------------
# Partition clocks and crossings, func
# ----------------------------------------------------------------------------

# The partition's own divided clocks and its sample FIFO crossing, for one
# copy, with the periods, edges, uncertainties and bounds that
# channel_func.sdc sets; that file's port budgets have no meaning inside the
# flat design. Each clock is named after its copy, because every gate set
# has its own source pin.
proc constrain_partition {instance} {
    foreach {name edges setup} {clk_div2 {1 2 5} 0.438 clk_div4 {1 2 9} 0.876} {
        set gate {}
        foreach pin [get_pins -hierarchical */u_cell/GCLK] {
            if {[string match $instance/u_clock_gates/*[string range $name 4 end]*/u_cell/GCLK [get_full_name $pin]]} {
                lappend gate $pin
            }
        }
        if {[llength $gate] != 1} {
            error "$instance: [llength $gate] clock gates for $name"
        }
        set source [get_pins -of_objects [get_cells -of_objects $gate] -filter "name == CLK"]
        create_generated_clock -name $instance/$name -master_clock clk_core -edges $edges \
            -source $source $gate
        set_clock_uncertainty -setup $setup [get_clocks $instance/$name]
        set_clock_uncertainty -hold  0.050  [get_clocks $instance/$name]
    }

    # Sample FIFO pointers, words and reset copies through synchronizer
    # cells: bounded to one clk_div4 period instead of timed, no hold check
    set div4 [get_clocks $instance/clk_div4]
    set_max_delay 29.1972 -ignore_clock_latency -from [get_clocks clk_adc] -to $div4
    set_max_delay 29.1972 -ignore_clock_latency -from $div4 -to [get_clocks clk_adc]
    set_false_path -hold -from [get_clocks clk_adc] -to $div4
    set_false_path -hold -from $div4 -to [get_clocks clk_adc]
}

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------

proc load_flat_design {check} {
    global platform_dir sram_dir corner_suffix sram_suffix corner mode sdc_file
    global project_dir top_dir partition_dir spef_suffix partitions output_dir

    # Liberty of the kit and of every SRAM at either level
    set srams {}
    foreach level {channel cell_search} {
        set settings [interp create]
        $settings eval [list set project_dir $project_dir]
        $settings eval [list source $project_dir/flow/$level/settings.tcl]
        lappend srams {*}[$settings eval {set sram_masters}]
        interp delete $settings
    }
    set libraries [list $platform_dir/lib/sg13g2_stdcell_$corner_suffix($corner).lib]
    foreach master [lsort -unique $srams] {
        lappend libraries $sram_dir/lib/${master}_$sram_suffix($corner).lib
    }
    set inputs [list $top_dir/cell_search.v $partition_dir/channel.v \
                    $top_dir/cell_search$spef_suffix $partition_dir/channel$spef_suffix]
    foreach file [concat $libraries $inputs] {
        require_file $check $file
    }
    foreach library $libraries {
        read_liberty $library
    }

    # Both netlists, the partition's module under the top's four instances
    strict $check "netlists" {
        read_verilog $partition_dir/channel.v
        read_verilog $top_dir/cell_search.v
        link_design cell_search
    }
    set partitions {}
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] eq "channel"} {
            lappend partitions [get_full_name $cell]
        }
    }
    if {[llength $partitions] != 4} {
        verdict $check FAIL "[llength $partitions] partition instances, four expected"
    }

    # The top's and the partition's SPEF joined into one, because a SPEF
    # read with -path leaves every net across the partition boundary with
    # its top part only (report_parasitic_annotation: partially unannotated)
    set top_spef       $top_dir/cell_search$spef_suffix
    set partition_spef $partition_dir/channel$spef_suffix
    set flat_spef      $output_dir/flat$spef_suffix
    set joiner         $project_dir/flow/flat_spef.py
    set stale [expr {![file exists $flat_spef]}]
    foreach input [list $top_spef $partition_spef $joiner] {
        if {!$stale && [file mtime $input] > [file mtime $flat_spef]} {
            set stale 1
        }
    }
    if {$stale} {
        set partial $flat_spef.[pid]
        if {[catch {exec python3 $joiner $partial $top_spef $partition_spef {*}$partitions} message]} {
            file delete -force $partial
            verdict $check FAIL "flat SPEF: $message"
        }
        puts $message
        file rename -force $partial $flat_spef
    }

    # Read again after the SDC, whose port loads are timed wrongly until then
    strict $check "parasitics" {
        read_spef $flat_spef
    }

    # The partitions' clocks go in ahead of the top's SDC, whose port budgets
    # count from the mean arrival at each clock's own registers: a partition
    # register taken as the reference of clk_core and moved to its divided
    # clock afterwards leaves every port on that budget without a clock. The
    # top's SDC then defines clk_core and clk_adc again, on the same ports
    # with the same periods.
    set ::clock_tree_built 1
    strict $check "constraints" {
        if {$mode eq "func"} {
            create_clock -name clk_core -period 7.2993 [get_ports clk_core]
            create_clock -name clk_adc  -period 32.5521 [get_ports clk_adc]
            foreach instance $partitions {
                constrain_partition $instance
            }
        }
        read_sdc $project_dir/$sdc_file($mode)
    }
    strict $check "parasitics" {
        read_spef $flat_spef
    }
    set_propagated_clock [all_clocks]

    # Every driver with a load must carry parasitics to all its loads
    set annotation [strict $check "annotation" {
        report_parasitic_annotation -report_unannotated
    }]
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
              $annotation -> count listed partial]} {
        verdict $check FAIL "parasitic annotation report not parsed"
    }
    set missing {}
    foreach name [split [string trim $listed] "\n"] {
        if {[driven_loads [string trim $name]]} {
            lappend missing [string trim $name]
        }
    }
    if {[llength [split [string trim $listed] "\n"]] != $count && $count > 0} {
        verdict $check FAIL "parasitic annotation report not parsed"
    }
    if {[llength $missing] || $partial > 0} {
        verdict $check FAIL "[llength $missing] drivers without parasitics, $partial partly without, first: [lindex $missing 0]"
    }
    puts "parasitics: $count drivers without parasitics, none of them with a load"
    puts "flat design: cell_search with [join $partitions {, }], $mode, $corner, [file tail $top_dir/cell_search$spef_suffix] and [file tail $partition_dir/channel$spef_suffix]"
}
