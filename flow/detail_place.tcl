source $::env(FLOW_DIR)/load.tcl
read_db $build_dir/7_stitch.odb
apply_opt_config
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

write_db $build_dir/8_detail_place.odb
write_def $build_dir/8_detail_place.def
