source $::env(FLOW_DIR)/load.tcl
read_db $build_dir/13_finish.odb

# The views are written without port drivers, since the driver on the clock port
# would be counted into every arc.
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

file mkdir $build_dir/abstract
set corner [lindex $corners 0]
write_timing_model -library_name ${level}_$corner $build_dir/abstract/$level.$corner.lib
report_clock_latency > $build_dir/abstract/$level.$corner.latency.rpt

# one LEF serves every corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$level.lef

    # The top mirrors copies of a partition about X, which the written abstract does not allow.
    set channel [open $build_dir/abstract/$level.lef]
    set abstract [read $channel]
    close $channel
    set channel [open $build_dir/abstract/$level.lef w]
    puts -nonewline $channel [string map {"CLASS BLOCK ;" "CLASS BLOCK ;\n  SYMMETRY X Y ;"} $abstract]
    close $channel
}
