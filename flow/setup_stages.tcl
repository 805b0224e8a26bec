# Setup slack at SS in func at a list of ends, on the tree stage's database or on the final one
source flow/setup.tcl
source flow/modes.tcl
# Reports take the make's thread count, not the placement's, so that they can run beside a build.
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
set stage $::env(SETUP_STAGE)
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_routing_layers -signal $signal_layer_low-$signal_layer_high -clock $clock_layer_low-$signal_layer_high

# Parasitics: the flow's extraction where given, else the placement estimate with the tree stage's clock wires
if {[info exists ::env(SETUP_SPEF)]} {
    foreach scene {ss ff shift_ss shift_ff} {
        read_spef -corner $scene $::env(SETUP_SPEF)
    }
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Ends, one pin a line
set handle [open $::env(SETUP_ENDS)]
set ends [lsearch -all -inline -not [split [read $handle] \n] {}]
close $handle
if {![llength $ends]} { error "no ends in $::env(SETUP_ENDS)" }

# Worst slack over the path groups that end at each pin
# An end that is not in the database or has no constrained path is written as missing or unconstrained,
# and the table then stops on it.
set handle [open $::env(SETUP_OUT) w]
foreach name $ends {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        puts $handle "$name missing"
        continue
    }
    set worst ""
    foreach path_end [find_timing_paths -path_delay max -scene ss -to $pin -group_path_count 1 -endpoint_path_count 1] {
        set slack [$path_end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} {
        puts $handle "$name unconstrained"
    } else {
        puts $handle [format "%s %.3f" $name [expr {$worst * 1e12}]]
    }
}
close $handle
puts "setup ends: [llength $ends] timed on $stage"
