# ============================================================================
# timing_model.tcl - one mode and corner's Liberty model of a level
# ============================================================================

source [file join [file dirname [info script]] session.tcl]

load_handoff_database

# The SoC's own cells drive the ports, so no driving cell enters an arc.
# The SDC is read before the tree counts as built, so its budgets name no
# reference pin: OpenSTA crashes when a clock that a reference pin's delay
# names is removed, as the generated clocks are below.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 0
read_sdc_strict $project_dir/$sdc_file($mode)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set ::clock_tree_built 1

# A model keeps only clocks on input ports and drops the arcs of registers
# on any other clock, so the divided clocks go and their registers count
# from the clk_core pin. The forwarded rpt_clk then becomes an arc from
# clk_core. Budgets on those clocks go first.
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    unset_input_delay  -clock $clock [all_inputs]
    unset_output_delay -clock $clock [all_outputs]
}
set generated [lmap clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    set clock
}]
if {[llength $generated]} {
    delete_generated_clock $generated
}

# A clock on several ports (test_clk at the partition in shift) would
# give the arcs of each port's registers to the other ports too, and a
# level above would time them from the later of its clock pins; each
# further port gets a clock of its own, of the same waveform
foreach clock [all_clocks] {
    set ports [lmap pin [get_property $clock sources] {
        if {![$pin is_top_level_port]} continue
        get_full_name $pin
    }]
    foreach port [lrange $ports 1 end] {
        create_clock -name [get_name $clock]_$port -period [get_property $clock period] \
            -waveform [lmap edge [$clock waveform] {sta::time_sta_ui $edge}] [get_ports $port]
    }
}
set_propagated_clock [all_clocks]

set name [handoff_name $design_name $mode $corner]
file mkdir $handoff_dir/lib $handoff_dir/work
write_timing_model -library_name $name $handoff_dir/work/$name.raw.lib

# The model writes the supply pins as signal inputs, which a netlist
# without supplies would leave open; they become pg_pins at the corner's
# voltage
set model [read [set channel [open $handoff_dir/work/$name.raw.lib]]]
close $channel
if {![regexp {\n(\s*)nom_voltage\s*:\s*([0-9.]+);} $model -> indent voltage]} {
    error "$name: no nom_voltage in the model"
}
set voltage_maps {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set supply [$bterm getName]
    set pattern "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    set replacement "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $pg_type;\n    }"
    if {![regsub $pattern $model $replacement model]} {
        error "$name: supply pin $supply not found in the model"
    }
    lappend voltage_maps "${indent}voltage_map ($supply, [expr {$type eq "POWER" ? $voltage : 0.0}]);"
}
regsub {\n(\s*)nom_voltage\s*:\s*[0-9.]+;} $model "&\n[join $voltage_maps \n]" model
set channel [open $handoff_dir/lib/$name.lib w]
puts -nonewline $channel $model
close $channel
puts "timing_model $name: clocks [lmap clock [all_clocks] {get_name $clock}]"
