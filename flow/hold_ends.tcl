# Hold slack of every timing end of a stage, for comparing placement estimates with routed extraction
source flow/setup.tcl
source flow/modes.tcl
set stage $::env(HOLD_STAGE)
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_routing_layers -signal $signal_layer_low-$signal_layer_high -clock $clock_layer_low-$signal_layer_high

if {[info exists ::env(HOLD_SPEF)]} {
    foreach scene {ss ff shift_ss shift_ff} {
        read_spef -corner $scene $::env(HOLD_SPEF)
    }
} elseif {[string match 5_1* $stage]} {
    global_route
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Ends: register data and scan pins, clock gate enables, SRAM inputs and output ports
set ends [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input && is_clock == 0"]
set ends [concat $ends [get_pins -of_objects [get_cells -filter "ref_name == $macro_master"] -filter "direction == input && is_clock == 0"]]
set handle [open $::env(HOLD_OUT) w]
foreach pin $ends {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF"} continue
    puts $handle "[get_full_name $pin] $slack"
}
foreach port [all_outputs] {
    set slack [get_property $port slack_min]
    if {$slack eq "" || $slack eq "INF"} continue
    puts $handle "[get_full_name $port] $slack"
}
close $handle
puts "hold ends: [llength $ends] register and SRAM pins"
