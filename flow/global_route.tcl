# Global route and repair on global routes
source flow/setup.tcl
source flow/report_stage.tcl
source flow/modes.tcl
read_db $build_dir/4_cts.odb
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
# ECO on the routed database pads what is. The setup repair also pads hold on these figures (over 1,700
# buffers in one trial), so it runs only where setup misses.
global_route -start_incremental
repair_design
if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin 5
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 5_1_grt
write_db $build_dir/5_1_grt.odb
write_def $build_dir/5_1_grt.def
