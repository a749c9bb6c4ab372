source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/summary.tcl
read_db $build_dir/11_detail_route.odb
apply_opt_config
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Hold read on extracted wires differs from the global-route estimate by up to
# 55 ps at the scan inputs, so the last repair runs on the routed design. Repair
# reads parasitics from SPEF alone, so the extraction goes through a file.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route_eco.spef
read_spef $build_dir/route_eco.spef
file mkdir $build_dir/reports
write_summary $build_dir/reports/route_eco_before.rpt route_eco

global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin

# Hold in shift mode, where the raw resets are clocked inputs that func leaves
# without a hold check. Reading a mode drops the other one's constraints, so
# func is read again afterwards.
set shift_sdc [string map {.func.sdc .shift.sdc} $::env(SDC)]
if {[file exists $shift_sdc]} {
    read_sdc -mode shift $shift_sdc
    set_propagated_clock [all_clocks]
    repair_timing -hold -hold_margin $hold_margin
    read_sdc -mode func $::env(SDC)
    set_propagated_clock [all_clocks]
}
detailed_placement
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/reports/route_eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route_eco.spef
read_spef $build_dir/route_eco.spef
write_summary $build_dir/reports/route_eco.rpt route_eco

write_db $build_dir/12_route_eco.odb
