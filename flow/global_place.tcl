source $::env(FLOW_DIR)/load.tcl
read_db $build_dir/6_scan.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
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
