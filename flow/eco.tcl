# Timing ECO on the routed database
source flow/setup.tcl
source flow/report_stage.tcl
source flow/modes.tcl
read_db $build_dir/5_2_route.odb
set_opt_config -spend_slack $spend_slack -area_per_power $area_per_power
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_routing_layers -signal $signal_layer_low-$signal_layer_high -clock $clock_layer_low-$signal_layer_high
set block [ord::get_db_block]
set_extraction_rules_file $platform/rcx_patterns.rules

# Extraction from the routed wires, read by each corner as the final stage does
proc read_routed_parasitics {spef} {
    extract_parasitics
    write_spef $spef
    foreach scene {ss ff shift_ss shift_ff} {
        read_spef -corner $scene $spef
    }
}

# Pins of each signal net, to find the nets that the repair rewired
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set names [lmap pin [$net getITerms] { string cat [[$pin getInst] getName]/[[$pin getMTerm] getName] }]
        foreach port [$net getBTerms] { lappend names [$port getName] }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

read_routed_parasitics $build_dir/5_3_eco.spef
report_stage 5_3_eco_before

# Cells and wiring as routed
remove_fillers
set routed_cells {}
foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set routed_pins [net_pins $block]

# Repair
# Only ends under the margin are padded. Without -hold_missed_only the repair also padded ends that met it,
# with 436 buffers and 96 resized cells for two failing ends.
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves
# Setup at SS is repaired only on ends under the ECO's margin, and hold again on the ends that this
# repair broke
if {[sta::worst_slack_cmd max] < $eco_setup_margin * 1e-12} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
    repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves
}

# Legalize new and resized cells
# Every other cell is locked, so the placer cannot shift routed neighbours to make room.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed_cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $routed_cells $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Touched nets
# A net is routed again where its pins changed or one of its cells is new, resized or moved.
set touched {}
dict for {name pins} [net_pins $block] {
    if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne $pins} { dict set touched $name 1 }
}
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $routed_cells $name] && [dict get $routed_cells $name] eq $now} continue
    incr changed_cells
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
}
set destroyed 0
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: $changed_cells cells new or changed, [dict size $touched] nets touched, $destroyed wires removed"
global_route -end_incremental

# Fill
set fill_cells {}
foreach vt $vt_list {
    lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement

# Detailed route
# The thread count is fixed because the router's result depends on it.
set route_threads 8
set_thread_count $route_threads
detailed_route -output_drc $build_dir/reports/5_3_eco_drc.rpt \
    -bottom_routing_layer $signal_layer_low -top_routing_layer $signal_layer_high -verbose 1
check_antennas -report_file $build_dir/reports/5_3_eco_antennas.rpt

# Router's check
drt::check_drc -output_file $build_dir/reports/5_3_eco_check.rpt
set handle [open $build_dir/reports/5_3_eco_check.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "router violations: $violations"
if {$violations} { error "the ECO route left $violations violations" }

write_db $build_dir/5_3_eco.odb
write_def $build_dir/5_3_eco.def

read_routed_parasitics $build_dir/5_3_eco.spef
report_stage 5_3_eco
report_checks -path_delay max -scene ss
report_checks -path_delay min -scene ff
report_checks -path_delay min -scene shift_ff
