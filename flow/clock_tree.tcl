source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/summary.tcl
read_db $build_dir/8_detail_place.odb
apply_opt_config
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# whether a clock net lies behind another through tree buffers alone, so that
# an SRAM never lands behind a clock gate that its clock did not pass
proc behind {net root} {
    while {$net ne "NULL"} {
        if {$net eq $root} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            BUF* - INV* {set net [[$inst findITerm A] getNet]}
            default {return 0}
        }
    }
    return 0
}

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops. Their clock pins leave the net while the tree is
# built and are hung on the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    set root_net [[$inst findITerm [lindex $sram_clock_names 0]] getNet]
    foreach pin $sram_clock_names {
        [$inst findITerm $pin] disconnect
    }
    lappend sram_clock_pins [list $inst $root_net]
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew

# leaf buffers of the tree: those that drive flop clock pins
set leaf_buffers {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        dict set leaf_buffers [[$driver getInst] getName] [$driver getInst]
    }
}

# A leaf buffer would carry its flops and two SRAM clock pins of 25 fF each and
# clock the SRAM over 100 ps after its flops, which costs every SRAM input its
# own hold buffers. Each SRAM gets a buffer of its own, hung sram_clock_levels
# tree levels above the nearest leaf, so that it is clocked no later than the flops.
set sram_index 0
foreach entry $sram_clock_pins {
    lassign $entry inst root_net
    lassign [[$inst findITerm [lindex $sram_clock_names 0]] getAvgXY] - pin_x pin_y
    set nearest {}
    set nearest_distance {}
    dict for {name leaf} $leaf_buffers {
        if {![behind [[$leaf findITerm A] getNet] $root_net]} continue
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq {} || $distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    if {$nearest eq {}} {
        error "no leaf of [$root_net getName] for [$inst getName]"
    }
    set source [[$nearest findITerm A] getNet]
    for {set level 1} {$level < $sram_clock_levels && [$source getBTerms] eq {}} {incr level} {
        set upper [$source getFirstOutput]
        if {$upper eq "NULL" || ![string match BUF* [[[$upper getInst] getMaster] getName]]} break
        set source [[[$upper getInst] findITerm A] getNet]
    }

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_buffer_$sram_index]
    set net [odb::dbNet_create $block sram_clock_$sram_index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach pin $sram_clock_names {
        [$inst findITerm $pin] connect $net
    }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s on its own buffer from %s, %d levels above the leaf %s" \
        [$inst getName] [$source getName] $level [$nearest getName]]
    incr sram_index
}
global_connect
detailed_placement

# port budgets follow the tree once it stands
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

file mkdir $build_dir/reports
report_clock_latency > $build_dir/reports/clock_tree_latency.rpt
report_clock_skew > $build_dir/reports/clock_tree_skew.rpt

# repair at the slow and fast corners together
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

write_summary $build_dir/reports/clock_tree.rpt clock_tree
report_clock_latency >> $build_dir/reports/clock_tree_latency.rpt
report_clock_skew >> $build_dir/reports/clock_tree_skew.rpt

write_db $build_dir/9_clock_tree.odb
