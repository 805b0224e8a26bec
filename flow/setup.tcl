# Libraries, corners and wire values for every stage
source flow/settings.tcl
set platform $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set top $::env(DESIGN_TOP)
set_thread_count $place_threads

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/${macro_master}.lef

# Slow corner for setup, fast corner for hold
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
    foreach vt $vt_list {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend liberty_files($corner) [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_211120.lib.gz $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_220122.lib.gz]
        }
        lappend liberty_files($corner) $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    # The SRAM has a typical view only, so both corners read it and the SDC derates it.
    lappend liberty_files($corner) $platform/lib/NLDM/${macro_master}.lib
    foreach file $liberty_files($corner) {
        read_liberty -corner $corner $file
    }
}

# Repair keeps to the cells that synthesis was given
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}
