source $::env(FLOW_DIR)/load.tcl
read_db $build_dir/8_detail_place.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

file mkdir $build_dir/reports
set report $build_dir/reports/placed_timing.rpt

# area by kind
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

set summary [list \
    [format "level              %s" $level] \
    [format "cells              %d" $cells] \
    [format "cell area          %.1f um2" $cell_area] \
    [format "utilization        %.1f %%" $utilization] \
    [format "slvt cells         %.1f %%" [expr {100.0 * $slvt / $cells}]] \
    [format "worst setup slack  %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    [format "setup tns          %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]]
puts [join $summary \n]

set channel [open $report w]
puts $channel [join $summary \n]
close $channel
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format summary >> $report

# paths launched by registers and SRAMs, which the RTL decides
report_checks -path_delay max -from [all_registers -clock_pins] -group_path_count 30 -endpoint_path_count 1 \
    -format summary >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
