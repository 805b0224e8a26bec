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
set pin_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]] getGridY]
set pin_track_origin [lindex $pin_tracks 0]
set pin_track_pitch [expr {[lindex $pin_tracks 1] - [lindex $pin_tracks 0]}]
set site_pitch [[lindex [$block getRows] 0] getSpacing]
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
    # The SRAM pins are on M4, so a macro off the M4 track grid leaves the router no access to them.
    set off_track 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne $pin_layer} continue
                # R0 and MY keep a pin's height, so its centre lies at the macro's origin plus its own
                set centre [expr {[$box yMin] + ([$shape yMin] + [$shape yMax]) / 2}]
                if {($centre - $pin_track_origin) % $pin_track_pitch} { incr off_track }
            }
        }
    }
    if {$off_track} { lappend failures "$name has $off_track pins off the $pin_layer track grid" }
    if {([$box xMin] - [$core xMin]) % $site_pitch} { lappend failures "$name is off the site grid" }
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
