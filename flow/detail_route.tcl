source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/summary.tcl
read_db $build_dir/10_global_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build_dir/reports
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/reports/route_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# ASAP7 has no antenna rules, so this should find nothing
set antenna_nets [check_antennas -report_file $build_dir/reports/antenna.rpt]
puts "route: $antenna_nets antenna violations"

write_db $build_dir/11_detail_route.odb
