source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/summary.tcl
source $::env(FLOW_DIR)/scan_trace.tcl
read_db $build_dir/12_route_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# fillers; no decap, which would meet the routed wires
filler_placement $filler_masters
global_connect
check_placement

set block [ord::get_db_block]
set chains [write_scan_record $block $build_dir/scan_chains.tsv [expr {[info exists scan_first_chain] ? $scan_first_chain : 0}]]
puts "finish: $chains scan chains recorded"

write_db $build_dir/13_finish.odb
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/final.v

# final figures on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
file mkdir $build_dir/reports
set report $build_dir/reports/final.rpt
write_summary $report final
foreach corner [sta::corners] {
    report_clock_latency -corner [$corner name] >> $report
    report_clock_skew -corner [$corner name] >> $report
    report_clock_skew -hold -corner [$corner name] >> $report
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format summary >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format summary >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
