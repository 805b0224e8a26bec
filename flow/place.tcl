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

# Lane units back from the channels
# The global placer spreads the lane region's units across the lane-side macros into the channels beyond,
# where only M6 runs east and west over a macro. With the outputs in the band it pulled about 390 packer
# cells into ch2, and 118 packer nets crossed a2. Cells of those units that land beside the macros are
# moved back to the lane region's edge at the same height, and the legalizer spreads them there.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set west_macros {}
set east_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    if {[regexp {(^|[./])[ab][01]([./]|$)} [$inst getName]]} { lappend west_macros $inst } else { lappend east_macros $inst }
}
set lane_west [expr {[tcl::mathfunc::max {*}[lmap inst $west_macros { [$inst getBBox] xMax }]] + $halo}]
set lane_east [expr {[tcl::mathfunc::min {*}[lmap inst $east_macros { [$inst getBBox] xMin }]] - $halo}]
set band_bottom [expr {[tcl::mathfunc::max {*}[lmap inst [concat $west_macros $east_macros] { [$inst getBBox] yMax }]] + $halo}]
set returned 0
foreach inst [$block getInsts] {
    if {![regexp {^(g_lane|gather|sequencer|packer)[./\[\\]} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    if {$y + [[$inst getMaster] getHeight] > $band_bottom} continue
    if {$x + $width / 2 < $lane_west} {
        $inst setLocation $lane_west $y
        incr returned
    } elseif {$x + $width / 2 > $lane_east} {
        $inst setLocation [expr {$lane_east - $width}] $y
        incr returned
    }
}
puts "lane units: $returned cells moved back from beside the macros"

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
