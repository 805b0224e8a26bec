# Clock tree, SRAM clock branches and repair behind the tree
source flow/setup.tcl
source flow/report_stage.tcl
source flow/modes.tcl
read_db $build_dir/3_place.odb
set_opt_config -spend_slack $spend_slack -area_per_power $area_per_power
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layer_low-$signal_layer_high -clock $clock_layer_low-$signal_layer_high

# The platform prices clock wires at about 51 ohm/um, while M5, on which the tree runs, has 19. At the
# platform's figure the builder would size the tree for wires almost three times slower than they are.
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# SRAM clock pins off the net
# Left on it, the tree builder would give the SRAMs a macro tree of their own, balanced apart from the
# registers. They are hung on the register tree by hand once it stands.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend srams $inst
        [$inst findITerm clk] disconnect
    }
}

# Tree
# Unbounded, the builder spends skew on timing. With the 687 clock gates of release 1.4 it then clocked
# the gather's step branch 10 ps later at FF than in release 1.3, and 724 register inputs came out under
# the hold margin before repair (451 in release 1.3). A 10 ps bound gave 554 and 306 fewer hold cells, for
# 88 more tree buffers.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -apply_ndr none -max_skew 10
estimate_parasitics -placement

# SRAM clock branches
# Each SRAM gets a buffer of its own at its clock pin, hung on the tree net nearest to it that leads the
# registers driving its pins by enough. A net is taken once the worst hold slack at the SRAM's inputs at FF,
# the SRAM's lead on the earliest of those registers and the hold slack at the registers that take its read
# data reach their targets, and the register-to-SRAM setup slack at SS keeps its floor. The specification's clocking section derives the figures. A near net
# keeps the branch wire short; a branch from the centre of the tree to a cluster at the end of the strip
# took 75 ps of wire, which global routing priced at twice that.
set branch_buffer BUFx6f_ASAP7_75t_L
set branch_tries 24
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc arrival_ff {pin} {
    with_output_to_variable text { report_arrival -scene ff -digits 3 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}
proc worst_slack {pins property} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Nets of the tree behind buffers alone, with the arrival at their driver at FF; gated branches are left out
set tree_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver_pin ""
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { set driver_pin $pin }
    }
    if {$driver_pin ne ""} {
        set arrival [arrival_ff [get_pins [[$driver_pin getInst] getName]/[[$driver_pin getMTerm] getName]]]
    } else {
        set arrival 0.0
    }
    dict set tree_nets [$net getName] $arrival
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {![$pin isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
    }
}

# Distance to the nearest tree cell on a net; other SRAMs' branches on it do not count, since the wire to
# them runs from the tree too
proc net_distance {block net x y} {
    set nearest 1e12
    foreach pin [$net getITerms] {
        if {[string match sram_clock_driver_* [[$pin getInst] getName]]} continue
        lassign [$pin getAvgXY] found px py
        if {$found} { set nearest [expr {min($nearest, abs($px - $x) + abs($py - $y))}] }
    }
    return $nearest
}

set short_leads {}
foreach sram $srams {
    set name [$sram getName]
    set sram_pins [get_pins -of_objects [get_cells $name] -filter "direction == input && is_clock == 0"]
    set arrivals {}
    foreach start [get_fanin -to $sram_pins -startpoints_only] {
        # The walk also crosses the SRAM's own check arcs back to its clock pin.
        if {![get_property $start is_register_clock] || [[[[sta::sta_to_db_pin $start] getInst] getMaster] isBlock]} continue
        lappend arrivals [arrival_ff $start]
    }
    if {![llength $arrivals]} { error "$name: no registers drive its pins" }
    set earliest [tcl::mathfunc::min {*}$arrivals]

    # The read data registers sit behind clock gates of their own, which the tree builder balances only
    # coarsely, so a feed early enough for the inputs alone can cost hold cells on every read data bit.
    set read_ends [get_fanout -from [get_pins $name/rd_out*] -endpoints_only]
    if {![llength $read_ends]} { error "$name: its read data reaches no register" }

    lassign [[$sram findITerm clk] getAvgXY] found x y
    set label [string map {. _} $name]
    set branch [odb::dbInst_create $block [$db findMaster $branch_buffer] sram_clock_driver_$label]
    $branch setLocation [expr {$x - [[$branch getMaster] getWidth] / 2}] [expr {$y - 2 * [[$branch getMaster] getHeight]}]
    $branch setPlacementStatus PLACED
    set branch_net [odb::dbNet_create $block sram_clock_$label]
    $branch_net setSigType CLOCK
    [$branch findITerm Y] connect $branch_net
    [$sram findITerm clk] connect $branch_net

    # Hold at the SRAM's inputs moves one for one with its clock arrival. A first trial on the nearest tree
    # net ahead of the registers gives the arrival that the target needs, and the nearest nets early enough
    # for it are then tried in turn.
    set candidates {}
    dict for {net_name arrival} $tree_nets {
        if {$arrival >= $earliest} continue
        lappend candidates [list $net_name [net_distance $block [$block findNet $net_name] $x $y] $arrival]
    }
    set candidates [lsort -real -index 1 $candidates]
    set best {}
    set tries 0
    set needed 1e9
    foreach candidate $candidates {
        lassign $candidate net_name distance arrival
        if {$tries && $arrival + $branch_delay > $needed} continue
        set feed [$block findNet $net_name]
        [$branch findITerm A] connect $feed
        estimate_parasitics -placement
        set hold [worst_slack $sram_pins slack_min]
        set setup [worst_slack $sram_pins slack_max]
        set read_hold [worst_slack $read_ends slack_min]
        set sram_arrival [arrival_ff [get_pins $name/clk]]
        [$branch findITerm A] disconnect
        set lead [expr {$earliest - $sram_arrival}]
        if {!$tries} {
            set branch_delay [expr {$sram_arrival - $arrival}]
            set needed [expr {min($sram_arrival - ($sram_hold_target - $hold), $earliest - $sram_lead_target)}]
        }
        incr tries
        set short [expr {min($hold - $sram_hold_target, $lead - $sram_lead_target, $read_hold - $hold_margin)}]
        if {$setup >= $sram_setup_floor && ($best eq "" || $short > [lindex $best 5])} {
            set best [list $feed $hold $setup $distance $lead $short $read_hold]
        }
        if {($short >= 0 && $setup >= $sram_setup_floor) || $tries >= $branch_tries} break
    }
    if {$best eq ""} { error "$name: no tree net keeps the setup floor" }
    lassign $best feed hold setup distance lead short read_hold
    [$branch findITerm A] connect $feed
    estimate_parasitics -placement
    if {$hold < $sram_hold_target} { puts "WARNING $name: best input hold [format %.1f $hold] ps is under the target" }
    if {$lead < $sram_lead_target} { lappend short_leads $name }
    if {$read_hold < $hold_margin} { puts "WARNING $name: read data hold [format %.1f $read_hold] ps is under the margin" }
    puts [format "SRAM clock %s: fed from %s %.1f um away, input hold %.1f ps at FF, lead %.1f ps, input setup %.1f ps, read hold %.1f ps" \
        $name [$feed getName] [expr {double($distance) / $dbu}] $hold $lead $setup $read_hold]
    set_dont_touch [get_cells [$branch getName]]
}

# Registers that an SRAM cannot lead
# Where no tree net gives an SRAM its lead, the registers that drive it and are clocked within the lead
# target of it get a clock buffer of their own on their leaf, which delays them by that buffer. Their other
# paths shift with them, and the repair below times them so.
set lead_buffer BUFx4_ASAP7_75t_L
foreach name $short_leads {
    set label [string map {. _} $name]
    set sram_arrival [arrival_ff [get_pins $name/clk]]
    set sram_pins [get_pins -of_objects [get_cells $name] -filter "direction == input && is_clock == 0"]
    set drivers {}
    foreach start [get_fanin -to $sram_pins -startpoints_only] {
        if {![get_property $start is_register_clock] || [[[[sta::sta_to_db_pin $start] getInst] getMaster] isBlock]} continue
        lappend drivers $start
    }
    set early {}
    foreach start $drivers {
        if {[arrival_ff $start] < $sram_arrival + $sram_lead_target} {
            dict lappend early [[[sta::sta_to_db_pin $start] getNet] getName] $start
        }
    }
    set count 0
    dict for {net pins} $early {
        insert_buffer -buffer_cell $lead_buffer -load_pins $pins -buffer_name sram_lead_${label}_$count \
            -net_name sram_lead_${label}_$count
        incr count
    }
    estimate_parasitics -placement
    set lead [expr {[tcl::mathfunc::min {*}[lmap start $drivers { arrival_ff $start }]] - [arrival_ff [get_pins $name/clk]]}]
    set hold [worst_slack $sram_pins slack_min]
    set setup [worst_slack $sram_pins slack_max]
    if {$lead < $sram_lead_target} { puts "WARNING $name: lead [format %.1f $lead] ps is under the target" }
    puts [format "SRAM clock %s: %d leaf buffers for %d registers, input hold %.1f ps at FF, lead %.1f ps, input setup %.1f ps" \
        $name $count [llength [concat {*}[dict values $early]]] $hold $lead $setup]
}

# Trunk rule
# Nets that drive only tree buffers and clock gates form the trunk, and get double spacing against crosstalk.
# Double width is not in the kit's width tables for M4 to M7, so the router would taper it away. The leaf
# nets keep the default rule to leave tracks around the registers.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set trunk 0
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set buffers {}
    set others 0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {[string match sram_clock_driver_* [$inst getName]]} continue
        if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
            lappend buffers $inst
        } else {
            incr others
        }
    }
    if {$others || ![llength $buffers]} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
    foreach inst $buffers {
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend pending [$pin getNet] }
        }
    }
}
puts "clock trunk: $trunk nets with the trunk rule"

# Scan chains by clock leaf, now that the leaves exist
source flow/scan_restitch.tcl

# Port budgets and repair behind the tree
# The port delays count from the registers' mean clock arrival, which exists only now, so the constraints
# are read again before timing repair.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_stage 4_cts_built
report_clock_skew
report_clock_latency

# Input registers clocked early
# The input delay counts from the mean clock arrival, and a leaf that reaches the loader's input registers
# later than that would need hold cells on every in_data bit at FF. The registers that take in_data and
# in_valid are moved from their leaves to buffers of their own, each fed from the nearest tree net that
# clears their hold at FF without repair while they stay within the port-register bound of the mean clock
# arrival and their own setup keeps its floor.
set input_buffer BUFx4_ASAP7_75t_L
set mean_sum 0.0
set mean_count 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock == 1"] {
    set mean_sum [expr {$mean_sum + [arrival_ff $pin]}]
    incr mean_count
}
set mean_ff [expr {$mean_sum / $mean_count}]
set input_groups {}
foreach end [get_fanout -from [get_ports {in_data* in_valid}] -endpoints_only] {
    set register [[sta::sta_to_db_pin $end] getInst]
    if {[[$register getMaster] isBlock]} continue
    dict lappend input_groups [[[$register findITerm CLK] getNet] getName] $register
}
set input_count 0
dict for {leaf registers} $input_groups {
    set registers [lsort -unique $registers]
    set ends [get_pins -of_objects [get_cells [lmap register $registers { $register getName }]] -filter "direction == input && is_clock == 0"]
    set fanout_ends [get_fanout -from [get_pins -of_objects [get_cells [lmap register $registers { $register getName }]] -filter "direction == output"] -endpoints_only]
    set sum_x 0
    set sum_y 0
    foreach register $registers {
        lassign [$register getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $registers]}]
    set y [expr {$sum_y / [llength $registers]}]
    set setup_floor [expr {min($slvt_slack_tree, [worst_slack $fanout_ends slack_max])}]
    set leaf_hold [worst_slack $ends slack_min]
    set hold_floor [expr {min($hold_margin, [worst_slack $fanout_ends slack_min])}]
    set buffer [odb::dbInst_create $block [$db findMaster $input_buffer] input_clock_driver_$input_count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch_net [odb::dbNet_create $block input_clock_$input_count]
    $branch_net setSigType CLOCK
    [$buffer findITerm Y] connect $branch_net
    set old_feed [$block findNet $leaf]
    foreach register $registers {
        [$register findITerm CLK] disconnect
        [$register findITerm CLK] connect $branch_net
    }
    set leaf_arrival [dict get $tree_nets $leaf]
    set candidates {}
    dict for {net_name arrival} $tree_nets {
        if {$arrival >= $leaf_arrival} continue
        set distance [net_distance $block [$block findNet $net_name] $x $y]
        if {$distance <= $input_feed_reach * $dbu} { lappend candidates [list $net_name $distance] }
    }
    set best {}
    foreach candidate [lrange [lsort -real -index 1 $candidates] 0 [expr {$branch_tries - 1}]] {
        lassign $candidate net_name distance
        set feed [$block findNet $net_name]
        [$buffer findITerm A] connect $feed
        estimate_parasitics -placement
        set hold [worst_slack $ends slack_min]
        set setup [worst_slack $fanout_ends slack_max]
        set fanout_hold [worst_slack $fanout_ends slack_min]
        set offset [expr {[arrival_ff [get_pins [[lindex $registers 0] getName]/CLK]] - $mean_ff}]
        [$buffer findITerm A] disconnect
        if {$setup < $setup_floor || $fanout_hold < $hold_floor || abs($offset) > $input_offset_bound} continue
        if {$best eq "" || $hold > [lindex $best 1]} { set best [list $feed $hold $setup $offset $distance] }
        if {$hold >= $hold_margin} break
    }
    if {$best eq "" || [lindex $best 1] < $leaf_hold + 2.0} {
        # No tree net within reach gains hold inside the bounds: the registers go back to their leaf.
        foreach register $registers {
            [$register findITerm CLK] disconnect
            [$register findITerm CLK] connect $old_feed
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $branch_net
        puts [format "input registers on %s: hold %.1f ps at FF on the leaf, no tree net within reach gains on it" $leaf $leaf_hold]
        continue
    }
    lassign $best feed hold setup offset distance
    [$buffer findITerm A] connect $feed
    set_dont_touch [get_cells [$buffer getName]]
    incr input_count
    puts [format "input registers on %s: %d on %s fed from %s %.1f um away, hold %.1f ps at FF (%.1f on the leaf), %.1f ps from the mean, setup %.1f ps" \
        $leaf [llength $registers] [$buffer getName] [$feed getName] [expr {double($distance) / $dbu}] $hold $leaf_hold $offset $setup]
}
estimate_parasitics -placement

repair_design
source flow/vt_swap.tcl
set masters [swap_to_slvt $slvt_slack_tree]
repair_timing -setup -setup_margin $slvt_slack_tree
restore_vt $masters $slvt_slack_tree

# Hold
# Setup repair pads the ends that miss hold as it goes: at placement on ideal clocks, and here while cells
# that restore_vt has since taken back were SLVT. Those cells come out, and the repair below pads hold
# from the tree as it now stands.
set padding {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]} [$inst getName]]} { lappend padding [$inst getName] }
}
if {[llength $padding]} {
    remove_buffers {*}$padding
}
puts "hold: [llength $padding] cells from setup repair removed"

# The delay cells are kept from synthesis and setup repair, and allowed here alone, where one of them
# replaces a chain of two or three buffers. The margin is the ECO's target plus what routing took from
# the ends near it (settings).
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells

# Cells that drive nothing
# A leaf buffer whose registers all moved to an earlier feed, and an inverter that setup repair left
# behind, drive no sink. They come out, and so does any cell that drives only them.
set unloaded_count 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set outputs 0
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} { incr loaded }
        }
        if {$outputs == 0 || $loaded} continue
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        foreach net $nets { odb::dbNet_destroy $net }
        incr unloaded_count
        set found 1
    }
}
puts "unloaded cells: $unloaded_count removed"
detailed_placement
check_placement
estimate_parasitics -placement
report_stage 4_cts
report_clock_skew
report_checks -path_delay max -scene ss -fields {fanout cap slew}
report_checks -path_delay min -scene ff
report_checks -path_delay min -scene shift_ff

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
