# Scan chains again, by clock leaf
# Stitched after global placement, neighbours in a chain sit side by side but often hang on different leaves
# of the tree, whose clocks arrive up to 45 ps apart at FF, so many short links needed hold cells. Each chain
# keeps its flops and its ends, and is ordered anew: leaves west to east by their flops' mean position, the
# flops of one leaf together, west to east within it. Only links between leaves are then exposed to skew.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set chains {}
set handle [open $build_dir/scan_chains.txt]
while {[gets $handle line] >= 0} {
    lassign $line chain name
    dict lappend chains $chain $name
}
close $handle
if {[dict size $chains] != $scan_chains} { error "scan_chains.txt lists [dict size $chains] chains, not $scan_chains" }

proc output_net {block flop} {
    set pin [$flop findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        $pin connect $net
    }
    return $net
}

source flow/clock_gates.tcl

proc port_buffer {block port} {
    foreach pin [[[$block findBTerm $port] getNet] getITerms] {
        if {[$pin isOutputSignal]} { return [$pin getInst] }
    }
    error "no buffer drives $port"
}

set leaf_changes 0
set moved_heads 0
set orders {}
dict for {chain names} $chains {
    set flops [lmap name $names { $block findInst $name }]
    if {"NULL" in $flops} { error "chain $chain names a flop that is gone" }

    # Flops by leaf
    set leaves {}
    foreach flop $flops {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        lassign [$flop getLocation] x y
        dict lappend leaves $leaf [list $flop $x]
    }
    set groups {}
    dict for {leaf members} $leaves {
        set sum 0.0
        foreach member $members { set sum [expr {$sum + [lindex $member 1]}] }
        lappend groups [list [expr {$sum / [llength $members]}] [lsort -integer -index 1 $members]]
    }
    set order {}
    foreach group [lsort -real -index 0 $groups] {
        foreach member [lindex $group 1] { lappend order [lindex $member 0] }
    }
    incr leaf_changes [expr {[dict size $leaves] - 1}]

    # Chain head
    # The first flop of a chain stays on a free branch, so that a gate's delay never moves the clock that
    # scan_in is timed against. The first such flop in the order moves to the front.
    set head [lsearch -exact [lmap flop $order { gate_above $flop }] ""]
    if {$head < 0} { error "chain $chain has no flop on a free branch of the tree" }
    if {$head > 0} {
        set order [linsert [lreplace $order $head $head] 0 [lindex $order $head]]
        incr moved_heads
    }

    # Relink: the scan_in net feeds the first flop, each QN the next SI, and the last QN the scan_out buffer
    set feed [[[lindex $flops 0] findITerm SI] getNet]
    set outlet [[port_buffer $block "scan_out\[$chain\]"] findITerm A]
    foreach flop $order {
        set shift_in [$flop findITerm SI]
        $shift_in disconnect
        $shift_in connect $feed
        set feed [output_net $block $flop]
    }
    $outlet disconnect
    $outlet connect $feed
    dict set orders $chain [lmap flop $order { $flop getName }]
}

# Buffers left driving nothing, from the old links
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || ![string match BUF* [$master getName]]} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$input ne "NULL" && ![llength [$input getITerms]] && ![llength [$input getBTerms]]} { odb::dbNet_destroy $input }
        incr removed
        set again 1
    }
}

set handle [open $build_dir/scan_chains_cts.txt w]
dict for {chain names} $orders {
    foreach name $names { puts $handle "$chain $name" }
}
close $handle
puts "scan chains by leaf: $leaf_changes links between leaves, $moved_heads heads moved off gated branches, $removed unloaded buffers removed"
