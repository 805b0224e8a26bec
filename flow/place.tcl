# Global placement and first scan stitching
source flow/setup.tcl
read_db $build_dir/2_floorplan.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layer_low-$signal_layer_high

global_placement -timing_driven -density $place_density

source flow/scan_stitch.tcl

# Legal places, so that rails, taps and the grid can be judged on this database
detailed_placement
global_connect
write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
