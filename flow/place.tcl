# Global placement and first scan stitching
source flow/setup.tcl
read_db $build_dir/2_floorplan.odb
set_opt_config -spend_slack $spend_slack -area_per_power $area_per_power
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layer_low-$signal_layer_high

# The placer keeps none of its own timing buffers. At 1.1 GHz it kept about 3,400, and the repairs below
# then reached the same slack with about 2,000 fewer cells in all.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

source flow/scan_stitch.tcl

# Port buffers, then electrical and setup repair on placement wires
buffer_ports -inputs -outputs -buffer_cell $port_buffer
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# SLVT swaps first, since they add no cells, then sizing and buffers for what is left
source flow/vt_swap.tcl
set masters [swap_to_slvt $slvt_slack_place]
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
restore_vt $masters $slvt_slack_place

# Legal places, so that rails, taps and the grid can be judged on this database
detailed_placement
estimate_parasitics -placement
global_connect

# Timing at the slow corner
set timing_report $build_dir/3_place_timing.txt
report_worst_slack -max > $timing_report
report_tns >> $timing_report
report_checks -path_delay max -group_path_count 40 -format end >> $timing_report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} >> $timing_report
report_design_area >> $timing_report

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
