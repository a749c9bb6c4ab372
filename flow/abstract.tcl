source $::env(FLOW_DIR)/load.tcl
read_db $build_dir/8_detail_place.odb

# The views are written without port drivers, since the driver on the clock port
# would be counted into every arc.
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

file mkdir $build_dir/abstract
write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$level.lef

# The top mirrors copies of a partition about X, which the written abstract does not allow.
set channel [open $build_dir/abstract/$level.lef]
set abstract [read $channel]
close $channel
set channel [open $build_dir/abstract/$level.lef w]
puts -nonewline $channel [string map {"CLASS BLOCK ;" "CLASS BLOCK ;\n  SYMMETRY X Y ;"} $abstract]
close $channel
write_timing_model -library_name ${level}_slow $build_dir/abstract/$level.slow.lib
