# Timing ends fed by SLVT cells on the final database, one pin a line
source flow/setup.tcl
read_db $build_dir/6_final.odb
read_sdc constraints/func.sdc

set ends {}
set cells [get_cells -filter "ref_name =~ *_ASAP7_75t_SL && ref_name !~ FILLER*"]
foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        foreach end [get_fanout -from $pin -endpoints_only -flat] {
            dict set ends [get_full_name $end] 1
        }
    }
}
set handle [open $::env(CONES_OUT) w]
foreach end [dict keys $ends] {
    puts $handle $end
}
close $handle
puts "slvt cones: [llength $cells] SLVT cells feed [dict size $ends] ends"
