# Small picture of the routed block for the README
source flow/settings.tcl
set platform $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/${macro_master}.lef
read_def $build_dir/final.def

# Cells, macros and signal wires; fill and the upper grid would hide them
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
file mkdir $build_dir/images
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
    -resolution 0.5 $build_dir/images/layout.png
exit
