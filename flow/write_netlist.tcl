# Placed netlist without taps, in full and in functional mode
source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set out_dir $::env(EQUIV_DIR)
read_db $build_dir/3_place.odb
write_verilog -remove_cells $tap_master $out_dir/3_place.v

# Functional copy: the scan outputs go, and their chain ends stay as inner nets
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}
write_verilog -remove_cells $tap_master $out_dir/3_place_func.v
