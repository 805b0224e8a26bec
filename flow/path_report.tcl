# Worst routed paths of each mode, on the final database and its extraction
source flow/setup.tcl
source flow/modes.tcl
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
foreach scene {ss ff shift_ss shift_ff} {
    read_spef -corner $scene $build_dir/final.spef
}
file mkdir $build_dir/reports
set report $build_dir/reports/paths.txt

# Five worst ends of each kind, then each path in full
set kinds {
    max ss       "setup, func, SS"
    min ff       "hold, func, FF"
    min shift_ff "hold, shift, FF"
}
set handle [open $report w]
close $handle
foreach {delay scene title} $kinds {
    set handle [open $report a]
    puts $handle "== $title"
    close $handle
    report_checks -path_delay $delay -scene $scene -group_path_count 5 -endpoint_path_count 1 -format end >> $report
    report_checks -path_delay $delay -scene $scene -group_path_count 5 -endpoint_path_count 1 -fields {fanout slew} -digits 1 >> $report
}

# Scan enable at the tester's period
set handle [open $report a]
puts $handle "== scan_en, shift, setup at SS and hold at FF"
close $handle
report_checks -from [get_ports scan_en] -path_delay max -scene shift_ss -group_path_count 3 -endpoint_path_count 1 -format end >> $report
report_checks -from [get_ports scan_en] -path_delay min -scene shift_ff -group_path_count 3 -endpoint_path_count 1 -format end >> $report
report_checks -from [get_ports scan_en] -path_delay max -scene shift_ss -fields {fanout slew} -digits 1 >> $report
report_checks -from [get_ports scan_en] -path_delay min -scene shift_ff -fields {fanout slew} -digits 1 >> $report

# Clock gate enables in both modes
set gate_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    foreach pin {ENA SE} { lappend gate_pins [$inst getName]/$pin }
}
set gate_pins [get_pins $gate_pins]
set kinds {
    max ss       "setup, func, SS"
    min ff       "hold, func, FF"
    max shift_ss "setup, shift, SS"
    min shift_ff "hold, shift, FF"
}
foreach {delay scene title} $kinds {
    set handle [open $report a]
    puts $handle "== clock gate enables, $title"
    close $handle
    report_checks -to $gate_pins -path_delay $delay -scene $scene -group_path_count 3 -endpoint_path_count 1 -format end >> $report
    report_checks -to $gate_pins -path_delay $delay -scene $scene -fields {fanout slew} -digits 1 >> $report
}

# SRAM inputs
# The library setup and hold lines show the SRAM's check values with the derate of both modes applied.
set sram_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[get_property $pin name] ne "clk"} { lappend sram_inputs $pin }
    }
}
if {![llength $sram_inputs]} { error "no $macro_master input pins" }
set kinds {
    max ss "setup, func, SS"
    min ff "hold, func, FF"
}
foreach {delay scene title} $kinds {
    set handle [open $report a]
    puts $handle "== SRAM inputs, $title"
    close $handle
    report_checks -to $sram_inputs -path_delay $delay -scene $scene -group_path_count 3 -endpoint_path_count 1 -format end >> $report
    report_checks -to $sram_inputs -path_delay $delay -scene $scene -fields {slew} -digits 1 >> $report
}
