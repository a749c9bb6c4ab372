source $::env(FLOW_DIR)/load.tcl
read_db $build_dir/6_scan.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
repair_design

write_db $build_dir/7_global_place.odb
