# Power grid: M1/M2 rails, M5/M6 mesh, M7 straps, M8/M9 mesh with the block pins on M9
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset $m5_end_offset
# The mesh's M5 pairs are cut over each macro and its halo, as are the rails, so a row segment beside a
# macro is fed only by a pair above it. An end strip narrower than the mesh pitch can fall between two
# pairs, so the east one then gets a pair placed from the east end of the core.
if {$end_region < $m5_pitch} {
    set m5_pair_width [expr {2 * $m5_width + 0.072}]
    set east_pair_offset [expr {[ord::dbu_to_microns [[$block getCoreArea] dx]] - $m5_end_offset - $m5_pair_width}]
    add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset $east_pair_offset \
        -number_of_straps 1
}
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.224 -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 1.0 -pitch $m8_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing 1.0 -pitch $m9_pitch -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches above M6: the default via arrays there break the kit's via spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# M5 straps land on the macro's own M4 rails and join the M6 of the core grid.
define_pdn_grid -name sram -macro -cells $macro_master -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing 0.072 -pitch $sram_m5_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Straps over every row segment
# Each row segment needs an M5 strap of each supply within its length and reaching its rails, or they are
# left floating.
set m5_shapes {VDD {} VSS {}}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
            dict lappend m5_shapes $net_name [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
    }
}
set bare_rows {}
set row_count 0
foreach row [$block getRows] {
    set box [$row getBBox]
    incr row_count
    foreach net_name {VDD VSS} {
        set fed 0
        foreach shape [dict get $m5_shapes $net_name] {
            lassign $shape lx ly ux uy
            if {$lx >= [$box xMin] && $ux <= [$box xMax] && $ly <= [$box yMax] && $uy >= [$box yMin]} {
                set fed 1
                break
            }
        }
        if {!$fed} { lappend bare_rows "[$row getName] ($net_name)" }
    }
}
if {[llength $bare_rows]} {
    error "power grid: [llength $bare_rows] row segments have no M5 strap above them, such as [lrange $bare_rows 0 3]"
}
puts "power grid: each of $row_count row segments has M5 straps of both supplies above it"
