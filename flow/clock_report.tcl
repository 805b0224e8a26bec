# SRAM clock offsets, skew and insertion at every corner
source flow/setup.tcl
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$build_dir/6_final.odb"}]
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set corners [expr {[info exists ::env(CLOCK_CORNERS)] ? $::env(CLOCK_CORNERS) : "ss ff"}]
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$build_dir/reports/clock.txt"}]
set basis [expr {[info exists ::env(CLOCK_BASIS)] ? $::env(CLOCK_BASIS) : "block"}]
read_db $database
set ::clock_tree_built 1

# Constraints
# On the views' basis the clock port has no driving cell, as in the Liberty views, whose arcs count from the
# clk pin. The block's own timing and the sign-off drive every input, clk included, with a buffer.
if {$basis eq "views"} {
    set source [open constraints/func.sdc]
    set sdc_file [file rootname $report_file]_func_no_drivers.sdc
    set handle [open $sdc_file w]
    foreach line [split [read $source] \n] {
        if {![string match set_driving_cell* [string trim $line]]} { puts $handle $line }
    }
    close $handle
    close $source
    read_sdc $sdc_file
} elseif {$basis eq "block"} {
    read_sdc constraints/func.sdc
} else {
    error "unknown basis $basis (block or views)"
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Parasitics: extracted where given, else estimated from the placement
set defined [lmap scene [sta::scenes] { $scene name }]
if {$spef ne ""} {
    foreach corner $defined {
        read_spef -corner $corner $spef
    }
} else {
    estimate_parasitics -placement
}

# An SRAM must be clocked this much ahead of the registers that drive its pins, at FF.
set least_offset 20.0
set failures {}
set lines {}

# Clock arrival at a pin: midway between early and late, in ps
proc early_late {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    list $early $late
}
proc arrival {pin corner} {
    set times [early_late $pin $corner]
    if {$times eq ""} { return "" }
    expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

# Insertion and skew over the register clock pins
set registers {}
set register_times {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} continue
    lappend registers $pin
}
lappend lines [format "%-6s %8s %10s %10s %10s %9s %11s %11s" corner sinks min_ps max_ps mean_ps skew_ps \
    early_mean late_mean]
foreach corner $corners {
    if {$corner ni $defined} {
        lappend failures "corner $corner is not defined (defined: $defined)"
        continue
    }
    set times {}
    set earlies {}
    set lates {}
    foreach pin $registers {
        set both [early_late $pin $corner]
        if {$both ne ""} {
            lassign $both early late
            set time [expr {($early + $late) / 2.0}]
            lappend times $time
            lappend earlies $early
            lappend lates $late
            dict set register_times $corner $pin $time
        }
    }
    if {![llength $times]} {
        lappend failures "corner $corner: no register has a clock arrival"
        continue
    }
    if {[llength $times] != [llength $registers]} {
        lappend failures "corner $corner: [expr {[llength $registers] - [llength $times]}] registers have no clock arrival"
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set early_mean [expr {[tcl::mathop::+ {*}$earlies] / [llength $earlies]}]
    set late_mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
    lappend lines [format "%-6s %8d %10.1f %10.1f %10.1f %9.1f %11.1f %11.1f" $corner [llength $times] $low $high $mean \
        [expr {$high - $low}] $early_mean $late_mean]
}

# Insertion by branch: registers on the free tree, behind each gate of the RTL, and behind the gates
# that synthesis added
source flow/clock_gates.tcl
set branches {}
foreach pin $registers {
    set gate [gate_above [[sta::sta_to_db_pin $pin] getInst]]
    if {$gate eq ""} {
        set branch "free tree"
    } elseif {[string match *clockgate* $gate]} {
        set branch "synthesis gates"
    } else {
        set branch [string map {\\ {}} $gate]
    }
    dict lappend branches $branch $pin
}
lappend lines ""
lappend lines [format "%-32s %-6s %8s %10s %10s %10s" branch corner sinks min_ps max_ps mean_ps]
foreach branch [lsort [dict keys $branches]] {
    foreach corner $corners {
        if {![dict exists $register_times $corner]} continue
        set times {}
        foreach pin [dict get $branches $branch] {
            if {[dict exists $register_times $corner $pin]} { lappend times [dict get $register_times $corner $pin] }
        }
        if {![llength $times]} continue
        lappend lines [format "%-32s %-6s %8d %10.1f %10.1f %10.1f" $branch $corner [llength $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
}

# SRAM offsets at FF against the registers that drive their pins
lappend lines ""
lappend lines [format "%-20s %9s %13s %15s %15s %14s" sram registers sram_clock_ps earliest_reg_ps mean_offset_ps least_offset_ps]
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} { lappend srams [$inst getName] }
}
set srams [lsort $srams]
if {![llength $srams]} { lappend failures "no $macro_master in the design" }
if {"ff" ni $defined} { lappend failures "corner ff is not defined, so SRAM offsets cannot be measured" }
foreach name [expr {"ff" in $defined ? $srams : {}}] {
    set sram_time [arrival [get_pins $name/clk] ff]
    if {$sram_time eq ""} {
        lappend failures "$name: no clock arrival at its clock pin"
        continue
    }
    set times {}
    foreach start [get_fanin -to [get_pins -of_objects [get_cells $name] -filter "direction == input"] -startpoints_only] {
        if {![get_property $start is_register_clock]} continue
        if {[[[[sta::sta_to_db_pin $start] getInst] getMaster] isBlock]} continue
        set time [arrival $start ff]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} {
        lappend failures "$name: no clocked register drives its pins"
        continue
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set offset [expr {$earliest - $sram_time}]
    lappend lines [format "%-20s %9d %13.1f %15.1f %15.1f %14.1f" $name [llength $times] $sram_time $earliest [expr {$mean - $sram_time}] $offset]
    if {$offset < $least_offset} {
        lappend failures [format "%s: clocked %.1f ps ahead of its earliest register at FF, under %.0f ps" $name $offset $least_offset]
    }
}

# SRAM clock pins at every corner, for the top's balancing
lappend lines ""
lappend lines [format "%-6s %8s %10s %10s" corner srams min_ps max_ps]
foreach corner $corners {
    if {$corner ni $defined} continue
    set times {}
    foreach name $srams {
        set time [arrival [get_pins $name/clk] $corner]
        if {$time ne ""} { lappend times $time }
    }
    if {[llength $times] != [llength $srams]} {
        lappend failures "corner $corner: [expr {[llength $srams] - [llength $times]}] SRAMs have no clock arrival"
        continue
    }
    lappend lines [format "%-6s %8d %10.1f %10.1f" $corner [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle "clock report of $database"
puts $handle "basis: $basis ([expr {$basis eq "views" ? "no driving cell on any input" : "the functional constraints' input drivers"}]), parasitics [expr {$spef eq "" ? "estimated" : $spef}]"
puts $handle "arrivals are midway between early and late, in ps"
foreach line $lines { puts $handle $line }
foreach failure $failures { puts $handle "FAIL: $failure" }
puts $handle [expr {[llength $failures] ? "clock report FAILED" : "clock report passed"}]
close $handle
foreach line $lines { puts $line }
if {[llength $failures]} {
    foreach failure $failures { puts "FAIL: $failure" }
    exit 1
}
puts "clock report passed"
