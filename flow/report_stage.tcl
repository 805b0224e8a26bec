# Stage figures: slack at each corner, cells and utilization
proc report_stage {stage} {
    global build_dir
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set lines [list "stage $stage"]

    foreach scene [sta::scenes] {
        set corner [$scene name]
        set setup_wns [expr {min(0.0, [sta::worst_slack_scene $scene max]) * 1e12}]
        set setup_tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
        set hold_worst [expr {[sta::worst_slack_scene $scene min] * 1e12}]
        set hold_tns [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]
        lappend lines [format "corner %-3s setup_wns_ps %8.1f setup_tns_ps %10.1f hold_worst_ps %8.1f hold_tns_ps %10.1f" \
            $corner $setup_wns $setup_tns $hold_worst $hold_tns]
    }

    # Cells without fill and taps; utilization counts cells, taps and macros over the core
    set cells 0
    set fill 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isFiller] || [string match DECAP* [$master getName]]} {
            incr fill
            continue
        }
        set area [expr {$area + $size}]
        if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} { incr cells }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    lappend lines [format "cells %d fill %d utilization_pct %.1f" $cells $fill [expr {100.0 * $area / $core_area}]]

    # Worst end of each path group, so that a bounded port path does not hide the registers
    with_output_to_variable groups {
        report_checks -path_delay max -scene ss -format end -group_path_count 1
        report_checks -path_delay min -scene ff -format end -group_path_count 1
    }

    file mkdir $build_dir/reports
    set handle [open $build_dir/reports/$stage.txt w]
    foreach line $lines {
        puts $line
        puts $handle $line
    }
    puts $handle $groups
    close $handle
}
