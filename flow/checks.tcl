# Placed design against the flow's own rules: constraints, macros and supplies
source flow/setup.tcl
read_db $build_dir/3_place.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set failures {}

# Constraints
with_output_to_variable setup_report { check_setup -verbose }
if {[string trim $setup_report] ne ""} {
    puts $setup_report
    lappend failures "check_setup is not clean"
}
report_checks -unconstrained -path_delay min_max -format end -group_path_count 3
report_tns
report_wns

# Macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MY}} { lappend failures "$name is turned ([$inst getOrient])" }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend failures "$name lies outside the core"
    }
    if {[$box yMin] != [$core yMin]} { lappend failures "$name is not flush with the south core edge" }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend failures "$name is off the manufacturing grid" }
}
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "[$first getName] overlaps [$second getName]"
        }
    }
}
puts "macros: [llength $macros]"

# Supplies
set open_supplies 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} { incr open_supplies }
    }
}
if {$open_supplies} { lappend failures "$open_supplies supply pins are unconnected" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend failures "$net: $message" }
}

if {[llength $failures]} {
    foreach failure $failures { puts "FAIL: $failure" }
    exit 1
}
puts "placed design checks passed"
