set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
source $flow_dir/settings/$::env(LEVEL).tcl
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    source $flow_dir/settings/grade_$::env(GRADE)/$::env(LEVEL).tcl
}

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
read_def $::env(PICTURE_DEF)

# cells, macros, pins and blockages; the grid would hide the cells
set options {}
foreach control {Nets/Power Nets/Ground} {
    lappend options -display_option [list $control false]
}
# fine enough that every cell is drawn; the picture is scaled down afterwards
save_image -resolution 0.15 {*}$options $::env(PICTURE)
