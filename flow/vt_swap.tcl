# SLVT on the paths that need it, and back to the old threshold voltage where slack allows

proc slvt_cells {} {
    set cells {}
    foreach cell [get_lib_cells */*_ASAP7_75t_SL] {
        set name [get_name $cell]
        if {![string match *x1p* $name] && ![string match *xp* $name]} { lappend cells $cell }
    }
    return $cells
}

proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

proc worst_output_slack {cell} {
    set worst 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Setup repair by threshold swaps alone, on the ends under the slack given
# SLVT is freed for this repair only. It returns the masters from before, for restore_vt.
proc swap_to_slvt {slack} {
    set before [cell_masters]
    set cells [slvt_cells]
    unset_dont_use $cells
    repair_timing -setup -setup_margin $slack -sequence vt_swap
    set_dont_use $cells
    return $before
}

# Each SLVT cell goes back to the threshold voltage it had, or else to LVT, the cells with most slack
# first, and stays there only while every path through it keeps the slack given.
proc restore_vt {before slack} {
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_SL $master]} continue
        set name [$inst getName]
        lappend candidates [list $name $master [worst_output_slack [get_cells $name]]]
    }
    set restored 0
    foreach candidate [lsort -real -decreasing -index 2 $candidates] {
        lassign $candidate name master worst
        if {$worst < $slack} break
        set cell [get_cells $name]
        set base [string range $master 0 end-2]
        set twins [list ${base}L]
        set old [dict get $before $name]
        if {$old eq "${base}R"} { set twins [list ${base}R ${base}L] }
        foreach twin $twins {
            replace_cell $cell [lindex [get_lib_cells */$twin] 0]
            if {[worst_output_slack $cell] >= $slack} {
                incr restored
                break
            }
            replace_cell $cell [lindex [get_lib_cells */$master] 0]
        }
    }
    set count [llength [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_SL"]]
    puts "vt: $restored of [llength $candidates] SLVT cells restored, $count left"
}
