# Outline, macros, pins, taps, scan swap and power grid
source flow/setup.tcl
read_verilog $build_dir/synth.v
link_design $top
read_sdc constraints/func.sdc
source $platform/setRC.tcl

# Areas from the netlist
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc master_area {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    # Flops are counted at the size of the scan twin that replaces them after the outline.
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# Outline
# The die and core are fixed settings. The utilization that the netlist gives in them is only printed.
foreach lib [$db getLibs] {
    if {[set found [$lib findSite $site_name]] ne "NULL"} { set site $found }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set rows [expr {int(round($core_height / $row_height))}]
set sites [expr {int(round($core_length / $site_width))}]
if {abs($rows * $row_height - $core_height) > 1e-3 || abs($sites * $site_width - $core_length) > 1e-3} {
    error "core $core_length x $core_height um is not a whole number of sites and rows"
}
if {abs($die_length - $core_length - 2 * $core_margin_x) > 1e-3 || abs($die_height - $core_height - 2 * $core_margin_y) > 1e-3} {
    error "die $die_length x $die_height um does not match the core and its margins"
}
set length $core_length
set height $core_height
set tap_area [master_area [$db findMaster $tap_master]]
set tap_estimate [expr {$rows * (4 + $length / $tap_distance) * $tap_area}]
set utilization [expr {($cell_area + $macro_area + $tap_estimate) / ($length * $height)}]
puts "outline: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2, core [format %.2f $length] x [format %.2f $height] um, utilization [format %.1f [expr {100 * $utilization}]]%"
initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_length $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $length}] [expr {$core_margin_y + $height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layer_low-$signal_layer_high

# Scan flops
source flow/scan_swap.tcl

# Macros
proc find_macro {name} {
    global block macro_master
    set pattern "(^|\[./\])${name}(\[./\]|\$)"
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $macro_master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} { error "macro $name: [llength $found] instances of $macro_master" }
    return [lindex $found 0]
}
proc snap {value} {
    global site_width
    expr {ceil($value / $site_width - 1e-6) * $site_width}
}
set macro_width [expr {double([[$db findMaster $macro_master] getWidth]) / $dbu}]
proc place_cluster {west names} {
    global core_margin_y bank_channel macro_width site_width
    lassign $names first_a first_b second_a second_b
    # Each bank's a and b face each other across its channel, pins inward. b of one bank backs onto a of the
    # next one site apart, because their M4 supply rails need 24 nm where abutting macros would leave 20 nm.
    set x $west
    set across [expr {$macro_width + $bank_channel}]
    set back [expr {$macro_width + $site_width}]
    foreach {name orient step} [list $first_a MY $across $first_b R0 $back $second_a MY $across $second_b R0 $back] {
        set x [snap $x]
        place_macro -macro_name [[find_macro $name] getName] -location [list $x $core_margin_y] -orientation $orient -exact
        set x [expr {$x + $step}]
    }
}
set cluster_width [expr {4 * $macro_width + 2 * $bank_channel}]
place_cluster [expr {$core_margin_x + $end_region}] {a0 b0 a1 b1}
place_cluster [expr {$core_margin_x + $length - $end_region - $cluster_width}] {a2 b2 a3 b3}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Pins
# The input stream faces the registration unit to the west and the output stream the write DMA to the east,
# each with both directions of its handshake. Clock, reset and scan inputs enter from the west. The outputs
# keep to the band above the macros, between the top macro's halo and the core's north edge.
set_io_pin_constraint -pin_names [get_ports $west_ports] -region left:*
set macro_top 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_top [expr {max($macro_top, double([[$inst getBBox] yMax]) / $dbu)}]
    }
}
set band_low [expr {$macro_top + $macro_halo}]
set band_high [expr {$core_margin_y + $height}]
puts "outputs between y = [format %.2f $band_low] and [format %.2f $band_high] um"
set_io_pin_constraint -pin_names [get_ports $east_outputs] -region right:$band_low-$band_high
set_io_pin_constraint -pin_names [get_ports $east_inputs] -region right:*
place_pins -hor_layers $pin_layer -ver_layers $pin_layer_vertical -exclude top:* -exclude bottom:*

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source flow/power_grid.tcl

write_db $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
