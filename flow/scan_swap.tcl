# Scan flops in place of plain ones
# SDFH has QN only, like the DFFHQN that synthesis was limited to, so each flop keeps its polarity.
# The reset synchronizer keeps plain flops, so that no scan path enters its first stage.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
    if {[string match "${reset_sync_instance}\[./\]*" $name]} {
        lappend kept $name
        continue
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# Clock gates shift with scan_en
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set tie [$enable getNet]
    $enable disconnect
    $enable connect $scan_enable
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
        set driver [[lindex [$tie getITerms] 0] getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $tie
        }
    }
    incr gates
}

# Every flop is now a scan flop, but for the synchronizer's two
set plain {}
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
        lappend plain [$inst getName]
    }
}
puts "scan swap: $swapped flops, $gates clock gates on scan_en, plain flops: $plain"
if {[llength $kept] != 2 || [lsort $plain] ne [lsort $kept]} {
    error "scan swap: expected exactly the two synchronizer flops to stay plain, found $plain"
}
