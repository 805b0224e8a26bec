# Hand-off views that do not depend on the corner: abstract, netlist and the constraints of each mode
source flow/setup.tcl
source flow/modes.tcl
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_modes
read_spef $::env(VIEW_SPEF_DIR)/SS.spef
file mkdir $build_dir/views

write_abstract_lef -bloat_occupied_layers $build_dir/views/$top.lef
write_verilog $build_dir/views/$top.v
foreach mode {func shift} {
    write_sdc -mode $mode -map_hpins $build_dir/views/${top}_$mode.sdc
}
