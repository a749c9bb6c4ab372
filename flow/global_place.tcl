source $::env(FLOW_DIR)/load.tcl
read_db $build_dir/6_scan.odb
apply_opt_config
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# layers of chosen nets, where the settings give them; buffers that repair
# puts on such a net take the layers over
if {[info exists net_layers]} {
    foreach {nets layers} $net_layers {
        set_net_routing -layers $layers [get_nets $nets]
    }
}

# regions that hold chosen instances, where the settings give them
if {![info exists placement_regions]} {
    set placement_regions {}
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach entry $placement_regions {
    set name [dict get $entry name]
    set region [odb::dbRegion_create $block $name]
    lassign [lmap value [dict get $entry box] {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[regexp [dict get $entry instances] [string map {\\ {}} [$inst getName]]]} {
            $group addInst $inst
            incr members
        }
    }
    if {$members == 0} {
        error "placement region $name holds no instance"
    }
    puts "region: $name holds $members instances"
}
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
repair_design
repair_timing -setup

file mkdir $build_dir/reports
set channel [open $build_dir/reports/global_place_timing.rpt w]
puts $channel [format "worst setup slack  %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $channel [format "setup tns          %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $channel

write_db $build_dir/7_global_place.odb
