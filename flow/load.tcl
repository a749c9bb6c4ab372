set level $::env(LEVEL)
set flow_dir $::env(FLOW_DIR)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)

source $flow_dir/settings/$level.tcl

# technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $sram_masters {
    read_lef $platform_dir/lef/$macro.lef
}
foreach block $blocks {
    read_lef $::env(BUILD_ROOT)/$block/abstract/$block.lef
}

# slow corner
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro $sram_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
foreach block $blocks {
    read_liberty $::env(BUILD_ROOT)/$block/abstract/$block.slow.lib
}

set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_*}
