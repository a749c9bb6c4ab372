set level $::env(LEVEL)
set flow_dir $::env(FLOW_DIR)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)

source $flow_dir/settings/$level.tcl

# a speed grade's settings, read over the release's
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    source $flow_dir/settings/grade_$::env(GRADE)/$level.tcl
}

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

# corners: the slow one alone, unless the stage asks for more
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
set corner_tag {slow SS typical TT fast FF}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set tag [dict get $corner_tag $corner]
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty {*}$option [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]
        }
    }
    # the SRAM views are typical only, and stand in at every corner
    foreach macro $sram_masters {
        read_liberty {*}$option $platform_dir/lib/NLDM/$macro.lib
    }
    foreach block $blocks {
        read_liberty {*}$option $::env(BUILD_ROOT)/$block/abstract/$block.$corner.lib
    }
}

# Flops, latches and clock gates stay LVT, the flavour of the clock tree.
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_*}
foreach vt {R SL} {
    set_dont_use [list DFF*_ASAP7_75t_$vt SDF*_ASAP7_75t_$vt DLL*_ASAP7_75t_$vt DHL*_ASAP7_75t_$vt ICG*_ASAP7_75t_$vt]
}
if {[info exists dont_use_more]} {
    set_dont_use $dont_use_more
}

# repair settings from the level's settings, once a design is loaded
proc apply_opt_config {} {
    if {[info exists ::opt_config]} {
        set_opt_config {*}$::opt_config
    }
}
