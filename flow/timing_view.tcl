# Liberty view of the block in one mode at one corner, alone in its session
# With several corners loaded, every view gets the slow corner's clock-to-output, which hides hold at the top.
source flow/settings.tcl
set platform $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set top $::env(DESIGN_TOP)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set tag [dict get {ss SS ff FF} $corner]
set_thread_count $place_threads

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/${macro_master}.lef
foreach vt $vt_list {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_211120.lib.gz $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_220122.lib.gz]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/${macro_master}.lib
read_db $build_dir/6_final.odb
# The sign-off's own extraction of this corner
read_spef $::env(VIEW_SPEF_DIR)/$tag.spef

# Constraints without the port drivers
# The model would count the clock port's driving cell into every arc, so the top would read hold from the
# block about 25 ps better than flat timing does.
file mkdir $build_dir/views
set source [open constraints/$mode.sdc]
set view_sdc $build_dir/views/${mode}_no_drivers.sdc
set handle [open $view_sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* [string trim $line]]} { puts $handle $line }
}
close $handle
close $source
set ::clock_tree_built 1
read_sdc $view_sdc

write_timing_model -library_name ${top}_${mode}_$corner $build_dir/views/${top}_${mode}_$corner.lib
