# Hand-off views that do not depend on the corner: abstract, netlist and constraints
source flow/setup.tcl
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $build_dir/final.spef
file mkdir $build_dir/views

write_abstract_lef -bloat_occupied_layers $build_dir/views/$top.lef
write_verilog $build_dir/views/$top.v
write_sdc -map_hpins $build_dir/views/$top.sdc
