# figures of a stage: area by kind, Vt share and slack at each loaded corner
proc write_summary {file stage} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set macro_area 0.0
    set cell_area 0.0
    set cells 0
    set slvt 0
    set buffers 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master isFiller] || [string match DECAP* [$master getName]]} continue
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }

    set lines [list \
        [format "stage              %s" $stage] \
        [format "cells              %d" $cells] \
        [format "cell area          %.1f um2" $cell_area] \
        [format "utilization        %.1f %%" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]] \
        [format "slvt cells         %.1f %%" [expr {100.0 * $slvt / $cells}]]]
    foreach corner [sta::corners] {
        set name [$corner name]
        lappend lines \
            [format "setup wns %-8s %.1f ps" $name [worst_slack -max -corner $name]] \
            [format "setup tns %-8s %.1f ps" $name [total_negative_slack -max -corner $name]] \
            [format "hold wns %-9s %.1f ps" $name [worst_slack -min -corner $name]] \
            [format "hold tns %-9s %.1f ps" $name [total_negative_slack -min -corner $name]]
    }
    puts [join $lines \n]

    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
}
