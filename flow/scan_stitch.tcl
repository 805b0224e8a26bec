# Scan chains by location
# Flops are dealt into horizontal bands of equal count and each band is chained west to east, so every
# chain starts at its scan_in on the west edge and ends at its scan_out on the east edge.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 2 $flops]
source flow/clock_gates.tcl
set count [llength $flops]
set chains_file [open $build_dir/scan_chains.txt w]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set band [lsort -integer -index 1 [lrange $flops $first $last]]

    # The first flop of the chain is the westmost one on a free branch of the clock.
    set head [lsearch -exact [lmap item $band { gate_above [lindex $item 0] }] ""]
    if {$head < 0} { error "band $chain has no flop on a free branch of the clock" }
    set band [linsert [lreplace $band $head $head] 0 [lindex $band $head]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach item $band {
        set flop [lindex $item 0]
        set shift_in [$flop findITerm SI]
        if {[$shift_in getNet] ne "NULL"} { $shift_in disconnect }
        $shift_in connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $net
        }
        puts $chains_file "$chain [$flop getName]"
    }

    # scan_out was tied low until now
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie [$scan_out getNet]
    if {$tie ne "NULL"} {
        $scan_out disconnect
        foreach pin [$tie getITerms] {
            set driver [$pin getInst]
            if {[string match TIE* [[$driver getMaster] getName]] && [llength [$tie getITerms]] == 1} {
                odb::dbInst_destroy $driver
            }
        }
        if {[llength [$tie getITerms]] == 0 && [llength [$tie getBTerms]] == 0} { odb::dbNet_destroy $tie }
    }
    $scan_out connect $net
    puts "scan chain $chain: [llength $band] flops"
}
close $chains_file
