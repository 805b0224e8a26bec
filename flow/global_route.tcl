# Global route and repair on global routes
source flow/setup.tcl
source flow/report_stage.tcl
source flow/modes.tcl
read_db $build_dir/4_cts.odb
set_opt_config -spend_slack $spend_slack -area_per_power $area_per_power
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_routing_layers -signal $signal_layer_low-$signal_layer_high -clock $clock_layer_low-$signal_layer_high
file mkdir $build_dir/reports

# Global route
set_global_routing_layer_adjustment $signal_layer_low-$signal_layer_high $route_adjustment
global_route -congestion_report_file $build_dir/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair

# Repair on global routes
# No hold repair here. Global routes price the long clock branches far slower than the extraction after
# detailed routing (the SRAM branches by up to 80 ps at FF), so hold read here is mostly not real, and the
# ECO on the routed database pads what is. The setup repair runs only where setup misses, changes the cells
# of failing paths alone and keeps the logic as it is, since resizing every cell and rebuilding cones
# added about 1,000 cells in one trial. It pads hold as it goes, on these figures, so its hold cells are
# taken out again.
global_route -start_incremental
repair_design
if {[sta::worst_slack_cmd max] < 0} {
    set block [ord::get_db_block]
    set tree_padding {}
    foreach inst [$block getInsts] {
        if {[regexp {^hold[0-9]} [$inst getName]]} { dict set tree_padding [$inst getName] 1 }
    }
    repair_timing -setup -setup_margin 5 -few_cells -skip_pin_swap
    set padding {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^hold[0-9]} $name] && ![dict exists $tree_padding $name]} { lappend padding $name }
    }
    if {[llength $padding]} {
        remove_buffers {*}$padding
    }
    puts "hold: [llength $padding] cells from setup repair removed"
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 5_1_grt
write_db $build_dir/5_1_grt.odb
write_def $build_dir/5_1_grt.def
