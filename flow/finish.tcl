# Final database, parasitics and routed timing at both corners
source flow/setup.tcl
source flow/report_stage.tcl
source flow/modes.tcl
read_db $build_dir/5_3_eco.odb
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance, and a drop analysis on this database stops without it. The
# values are the extraction rules'. Both layers carry only the grid.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Every cell but a macro drives a sink through at least one output.
set unloaded {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} { incr loaded }
    }
    if {$outputs && !$loaded} { lappend unloaded [$inst getName] }
}
if {[llength $unloaded]} {
    error "[llength $unloaded] cells drive nothing, first [lindex $unloaded 0]"
}

# Database and DEF go out before extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/final.def

# Router's own check on the final database
file mkdir $build_dir/reports
drt::check_drc -output_file $build_dir/reports/6_drc.rpt
set handle [open $build_dir/reports/6_drc.rpt]
puts "router violations: [regexp -all -line {^violation type} [read $handle]]"
close $handle

# Parasitics
# The kit has one set of RC rules, so one extraction serves both corners. Each corner reads it by name,
# or the fast corner's hold comes out a few ps off.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
write_spef $build_dir/final.spef
foreach scene {ss ff shift_ss shift_ff} {
    read_spef -corner $scene $build_dir/final.spef
}

# Routed timing
report_stage 6_final
set timing_report $build_dir/reports/6_final_timing.txt
report_checks -path_delay max -scene ss -group_path_count 20 -format end > $timing_report
report_checks -path_delay min -scene ff -group_path_count 20 -format end >> $timing_report
report_checks -path_delay min -scene shift_ff -group_path_count 20 -format end >> $timing_report
report_checks -path_delay max -scene shift_ss -group_path_count 20 -format end >> $timing_report
report_checks -path_delay max -scene ss -fields {fanout cap slew} >> $timing_report
report_checks -path_delay min -scene ff >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_clock_skew >> $timing_report
report_clock_latency >> $timing_report
