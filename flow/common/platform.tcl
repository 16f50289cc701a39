# ASAP7 platform files

set platform $::env(PLATFORM_DIR)
set liberty_dir $platform/lib/NLDM
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# Technology and cell views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $::env(VT) {
    set tag [string map {VT ""} $vt]
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Liberty by corner, one list per threshold flavour
set liberty_slow {}
set liberty_fast {}
foreach vt $::env(VT) {
    lappend liberty_slow {*}[lsort [glob $liberty_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*]]
    lappend liberty_fast {*}[lsort [glob $liberty_dir/asap7sc7p5t_*_${vt}_FF_nldm_2*]]
}

# Register files
set macro_lefs [lmap name {fakeregfile_128x64 fakeregfile_64x64} { file join $platform lef $name.lef }]
set macro_liberty $::env(MACRO_LIBERTY)
