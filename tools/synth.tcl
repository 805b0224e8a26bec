# gatesyn script: gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_DIR
lassign $argv top file_list sdc out_dir

set platform $::env(PLATFORM_DIR)
set vt_list [expr {[info exists ::env(SYNTH_VT)] ? $::env(SYNTH_VT) : "L R"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Slow corner libraries, macro last
foreach vt $vt_list {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

# Cells barred
# Scan swap later replaces each DFFHQN by the SDFH of its size, so flops without such a twin are barred here,
# as are the scan cells themselves and the platform's weak cells.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H} -per_port

# Registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across

# Clock gates
# Registers that share an enable get a library gate in place of their hold multiplexer where at least
# SYNTH_GATE_MIN_BITS bits share it; the specification's clocking section derives the figure from the gate's
# own power. Port registers stay on the free clock, so that their arrivals keep the port budgets and the
# input hold of release 1.2. The test enable is tied here and joined to scan_en by the scan swap.
set gate_min_bits [expr {[info exists ::env(SYNTH_GATE_MIN_BITS)] ? $::env(SYNTH_GATE_MIN_BITS) : 4}]
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits $gate_min_bits \
    -except {loader/head* loader/spare* loader/ready_q packer/out_*}

# Design
set files {}
set handle [open $file_list]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend files $line }
}
close $handle
read_rtl -top $top {*}$files
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# The inner stages and the gating hints guide the equivalence check; the stages leave the netlist as it is,
# and the hints belong to this run's netlist alone.
file delete -force $out_dir/hints
synthesize -stages $out_dir/hints
write_hints $out_dir/hints
report_results
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells_by_module.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_count 5 > $out_dir/synth_paths.txt
write_netlist -flat -paths $out_dir/synth.v
