# Global-route congestion pictures: the whole block, and M6 at the lane-side edge of each SRAM cluster
source flow/settings.tcl
set platform $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/${macro_master}.lef
read_def $build_dir/5_1_grt.def

# The flow's global routes do not travel in a DEF, so this session routes the same placement again with
# the flow's layers and adjustment. On the layout with the RTL load enables this router was still
# removing overflow after 25 minutes on one thread, where the flow's router had none, so it stops
# after five rounds. The map is then this router's estimate, and the flow's own M6 report
# (make congestion-report) stays the measure.
set_routing_layers -signal $signal_layer_low-$signal_layer_high -clock $clock_layer_low-$signal_layer_high
set_global_routing_layer_adjustment $signal_layer_low-$signal_layer_high $route_adjustment
global_route -allow_congestion -congestion_iterations 5

# Heat map over the macro outlines, without cells, wires or the grid
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
file mkdir $build_dir/images $build_dir/reports
save_image -area [list 0 0 $width $height] -resolution 0.5 $build_dir/images/congestion.png
gui::dump_heatmap Routing $build_dir/reports/congestion.csv

# M6 alone, the only layer that runs east and west over the macros
gui::set_heatmap Routing Layer M6
gui::set_heatmap Routing rebuild
save_image -area [list 0 0 $width $height] -resolution 0.5 $build_dir/images/congestion_m6.png
gui::dump_heatmap Routing $build_dir/reports/congestion_m6.csv

# Cluster edges facing the lanes
set edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] }
}
set edges [lsort -integer -index 0 $edges]
set half [expr {[llength $edges] / 2}]
set west_edge [expr {[lindex $edges [expr {$half - 1}] 1] / double($dbu)}]
set east_edge [expr {[lindex $edges $half 0] / double($dbu)}]
set reach 40.0
foreach {name edge} [list west $west_edge east $east_edge] {
    save_image -area [list [expr {$edge - $reach}] 0 [expr {$edge + $reach}] $height] -resolution 0.25 \
        $build_dir/images/congestion_m6_$name.png
}
exit
