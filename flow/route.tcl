# Antennas, fill and detailed route
source flow/setup.tcl
read_db $build_dir/5_1_grt.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layer_low-$signal_layer_high -clock $clock_layer_low-$signal_layer_high

# Antennas
# The kit has no diode cell, so repairs are metal bridges alone. ASAP7's LEF has no antenna rules today,
# so the check finds nothing on this kit.
set antenna_violations [check_antennas]
if {$antenna_violations} {
    repair_antennas -jumper_only
    check_antennas
}

# Fill
# Fillers go in before detailed routing, so that the router sees every cell it must keep clear of.
set fill_cells {}
foreach vt $vt_list {
    lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement

# Detailed route
set route_threads 8
set_thread_count $route_threads
detailed_route -output_drc $build_dir/reports/5_2_route_drc.rpt \
    -bottom_routing_layer $signal_layer_low -top_routing_layer $signal_layer_high -verbose 1
check_antennas -report_file $build_dir/reports/5_2_antennas.rpt

write_db $build_dir/5_2_route.odb
write_def $build_dir/5_2_route.def
