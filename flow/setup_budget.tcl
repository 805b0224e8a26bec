# Setup budget at SS on the final database: failing ends by unit and stage, the worst paths taken apart,
# and the clock arrival of each unit's registers
source flow/setup.tcl
source flow/modes.tcl
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
foreach scene {ss ff shift_ss shift_ff} {
    read_spef -corner $scene $build_dir/final.spef
}
set report [expr {[info exists ::env(BUDGET_OUT)] ? $::env(BUDGET_OUT) : "$build_dir/reports/setup_budget.txt"}]
set worst_count 20
set period [get_property [get_clocks clk] period]

# Unit and stage of a register, from its flat name
# A name such as g_lane[0].lane.normalizer.error_2[11]$_DFF_P_ gives lane0.normalizer and error_2.
proc unit_of {name} {
    regsub {\$_.*$} $name {} name
    regsub {(\[[0-9]+\])+$} $name {} name
    regsub -all {g_lane\[([0-9])\]\.lane} $name {lane\1} name
    set parts [split $name .]
    if {[llength $parts] == 1} { return [list top [lindex $parts 0]] }
    return [list [join [lrange $parts 0 end-1] .] [lindex $parts end]]
}
proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

set handle [open $report w]
puts $handle "setup budget at SS, func, period [format %.1f $period] ps"

# Failing ends
set ends [find_timing_paths -path_delay max -scene ss -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set groups {}
set total 0.0
foreach path_end $ends {
    set slack [$path_end slack]
    set total [expr {$total + $slack}]
    set key [unit_of [get_full_name [$path_end pin]]]
    if {![dict exists $groups $key]} { dict set groups $key [list 0 0.0 0.0] }
    lassign [dict get $groups $key] count tns worst
    dict set groups $key [list [incr count] [expr {$tns + $slack}] [expr {min($worst, $slack)}]]
}
puts $handle "\nfailing ends [llength $ends], TNS [ps $total] ps"
puts $handle [format "%-28s %-22s %6s %10s %8s" unit register ends tns_ps worst_ps]
set rows {}
dict for {key figures} $groups { lappend rows [list {*}$key {*}$figures] }
foreach row [lsort -real -index 3 $rows] {
    lassign $row unit register count tns worst
    puts $handle [format "%-28s %-22s %6d %10s %8s" $unit $register $count [ps $tns] [ps $worst]]
}

proc clock_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}
# Worst paths taken apart
# Clock cost is the launch arrival less the capture arrival and the reconvergence credit, the delay that
# both clocks share below the point where they part.
set worst [find_timing_paths -path_delay max -scene ss -group_path_count [expr {5 * $worst_count}] -endpoint_path_count 1 -path_group clk -slack_max 1e6]
puts $handle "\nworst $worst_count register paths (ps)"
puts $handle [format "%-54s %7s %6s %5s %6s %6s %7s %6s %6s %6s %5s %s" end slack launch clk_q cells wires capture crpr clock setup cells vt_l/r/sl]
set listed 0
foreach path_end $worst {
    set points [$path_end points]
    set start_pin [[lindex $points 0] pin]
    if {[string first / [get_full_name $start_pin]] < 0 || [incr listed] > $worst_count} continue
    set start [get_cells -of_objects $start_pin]
    set launch [lindex [clock_arrival [get_pins [get_full_name $start]/CLK] ss] 1]
    set clock_to_q [expr {[[lindex $points 0] arrival] * 1e12 - $launch}]
    set cell_delay 0.0
    set wire_delay 0.0
    set vt [dict create L 0 R 0 SL 0]
    set depth 0
    foreach previous [lrange $points 0 end-1] point [lrange $points 1 end] {
        set step [expr {[$point arrival] - [$previous arrival]}]
        set cell [get_cells -of_objects [$point pin]]
        if {[get_full_name $cell] eq [get_full_name [get_cells -of_objects [$previous pin]]]} {
            set cell_delay [expr {$cell_delay + $step}]
            incr depth
            regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> flavor
            dict incr vt $flavor
        } else {
            set wire_delay [expr {$wire_delay + $step}]
        }
    }
    set capture [$path_end target_clk_delay]
    set crpr [$path_end check_crpr]
    set clock_cost [expr {$launch * 1e-12 - $capture - $crpr}]
    regsub {\$_DFF_P_} [get_full_name [$path_end pin]] {} end_name
    puts $handle [format "%-54s %7s %6.1f %5.1f %6s %6s %7s %6s %6s %6s %5d %s" $end_name [ps [$path_end slack]] \
        $launch $clock_to_q [ps $cell_delay] [ps $wire_delay] [ps $capture] [ps $crpr] [ps $clock_cost] \
        [ps [$path_end margin]] $depth "[dict get $vt L]/[dict get $vt R]/[dict get $vt SL]"]
}

# Clock arrival at the registers of each unit, late at SS and early at FF
set arrivals {}
foreach pin [get_pins -hierarchical */CLK -filter "is_register_clock == 1"] {
    set unit [lindex [unit_of [get_full_name [get_cells -of_objects $pin]]] 0]
    regsub {^(lane[0-9])\..*} $unit {\1} unit
    set ss [lindex [clock_arrival $pin ss] 1]
    set ff [lindex [clock_arrival $pin ff] 0]
    dict lappend arrivals $unit [list $ss $ff]
}
puts $handle "\nclock arrival at registers (ps): SS late, FF early"
puts $handle [format "%-28s %6s %8s %8s %8s %8s %8s %8s %8s %8s" unit regs ss_min ss_mean ss_max ss_skew ff_min ff_mean ff_max ff_skew]
foreach unit [lsort [dict keys $arrivals]] {
    set values [dict get $arrivals $unit]
    set line [format "%-28s %6d" $unit [llength $values]]
    foreach index {0 1} {
        set list [lmap value $values { lindex $value $index }]
        set low [tcl::mathfunc::min {*}$list]
        set high [tcl::mathfunc::max {*}$list]
        set mean [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
        append line [format " %8.1f %8.1f %8.1f %8.1f" $low $mean $high [expr {$high - $low}]]
    }
    puts $handle $line
}
close $handle
