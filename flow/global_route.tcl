source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/summary.tcl
read_db $build_dir/9_clock_tree.odb
apply_opt_config
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
write_summary $build_dir/reports/global_route_before_repair.rpt global_route

# repair on the global routes, at the slow and fast corners together
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repaired.rpt
check_placement

estimate_parasitics -global_routing
write_summary $build_dir/reports/global_route.rpt global_route
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format summary >> $build_dir/reports/global_route.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format summary >> $build_dir/reports/global_route.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $build_dir/reports/global_route.rpt

write_db $build_dir/10_global_route.odb
