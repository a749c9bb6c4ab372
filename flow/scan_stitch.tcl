source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/scan_trace.tcl
# a level with spare cells stitches them too
read_db $build_dir/[expr {[info exists spare_mix] ? "7_spares" : "7_global_place"}].odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# clock port behind the tree, gates and buffers of a flop
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[$net getBTerms] eq {}} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock of [$inst getName] has no source"
        }
        set gate [$driver getInst]
        set input [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]
        set net [[$gate findITerm $input] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    dict lappend domains [clock_root $inst] $inst
}
foreach domain [dict keys $domains] {
    if {![dict exists $scan_chains $domain]} {
        error "scan flops on $domain, which has no chains in the settings"
    }
}

# Chains never leave their domain, so no lockup latch is needed. Each domain's
# flops are cut into bands of equal count from south to north, and each band is
# walked as a snake through columns of width scan_column_width.
proc snake {flops column_width} {
    set placed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend placed [list $inst [expr {int($x / $column_width)}] $y]
    }
    set order {}
    set columns [lsort -integer -unique [lmap entry $placed {lindex $entry 1}]]
    set upward 1
    foreach column $columns {
        set members [lsearch -all -inline -index 1 -integer $placed $column]
        set members [lsort -integer -index 2 [expr {$upward ? "-increasing" : "-decreasing"}] $members]
        lappend order {*}[lmap entry $members {lindex $entry 0}]
        set upward [expr {!$upward}]
    }
    return $order
}

proc excluded_end {inst} {
    foreach pattern $::scan_chain_end_exclude {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# Flops behind one clock gate follow each other in a chain, in the order in
# which the snake meets the gates. A link between two gated branches costs a
# hold buffer at the fast corner, where one inside a branch does not.
proc by_clock_gate {order} {
    set groups {}
    foreach inst $order {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    return [concat {*}[dict values $groups]]
}

# A top numbers its own chains after those that pass through its partitions.
set chain_index [expr {[info exists scan_first_chain] ? $scan_first_chain : 0}]
set chain_orders {}
dict for {domain count} $scan_chains {
    set flops [lsort -command {apply {{a b} {
        expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
    }}} [dict get $domains $domain]]
    set total [llength $flops]
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $total / $count}]
        set last [expr {($band + 1) * $total / $count - 1}]
        set order [by_clock_gate [snake [lrange $flops $first $last] [expr {round($scan_column_width * $dbu)}]]]

        # A synchronizer's first stage must not drive scan_out, so a chain that
        # would end on one ends on the nearest flop before it.
        set end [expr {[llength $order] - 1}]
        while {$end > 0 && [excluded_end [lindex $order $end]]} {
            incr end -1
        }
        if {$end != [llength $order] - 1} {
            set order [concat [lrange $order 0 $end-1] [lrange $order $end+1 end] [list [lindex $order $end]]]
        }
        dict set chain_orders $chain_index $order
        puts [format "scan: chain %d on %s, %d flops" $chain_index $domain [llength $order]]
        incr chain_index
    }
}
if {$chain_index != [llength [get_ports scan_in*]]} {
    error "$chain_index chains against [llength [get_ports scan_in*]] scan_in ports"
}

# stitch
dict for {index order} $chain_orders {
    set in_term [$block findBTerm "scan_in\[$index\]"]
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $in_term connect $previous
    }
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The scan output was tied low, behind a port buffer where repair put one.
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver [$out_net getFirstOutput]
    set driver_inst [$driver getInst]
    if {[string match BUF* [[$driver_inst getMaster] getName]]} {
        set tie_net [[$driver_inst findITerm A] getNet]
        [$driver_inst findITerm A] disconnect
        [$driver_inst findITerm A] connect $previous
    } else {
        set tie_net $out_net
        $driver disconnect
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        $buffer setLocation {*}[$driver_inst getLocation]
        $buffer setPlacementStatus PLACED
    }
    set tie_driver [$tie_net getFirstOutput]
    if {$tie_driver ne "NULL" && [llength [$tie_net getITerms]] == 1 && [$tie_net getBTerms] eq {}} {
        odb::dbInst_destroy [$tie_driver getInst]
        odb::dbNet_destroy $tie_net
    }
}
global_connect

# An input port meets a buffer before any logic. The scan inputs are buffered
# too, now that they carry their chains.
buffer_ports -inputs

# Setup repair would take out a port buffer that costs time, such as those of
# the raw resets, so the nets from the data inputs to their buffers are kept.
set_dont_touch [get_nets -of_objects [all_inputs -no_clocks]]

# A clock domain whose test enables have a tight bound, where the settings
# name one, gets a branch of the enable of its own from the pin's buffer, so
# that its registers do not hang at the end of the tree's longest chain.
if {[info exists scan_enable_branches]} {
    set port_loads [[[$block findBTerm scan_en] getNet] getITerms]
    if {[llength $port_loads] != 1} {
        error "scan_en drives [llength $port_loads] pins, not its port buffer alone"
    }
    set enable_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
    foreach domain $scan_enable_branches {
        set pins {}
        foreach inst [$block getInsts] {
            set scan_enable [$inst findITerm SE]
            if {$scan_enable eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
            if {[clock_root $inst] ne $domain} continue
            lappend pins $scan_enable
        }
        set xs [lmap pin $pins {lindex [[$pin getInst] getLocation] 0}]
        set ys [lmap pin $pins {lindex [[$pin getInst] getLocation] 1}]
        set branch [odb::dbInst_create $block [[ord::get_db] findMaster $scan_enable_branch_buffer] "scan_en_branch_buffer_$domain"]
        set branch_net [odb::dbNet_create $block "scan_en_branch_$domain"]
        [$branch findITerm A] connect $enable_net
        [$branch findITerm Y] connect $branch_net
        foreach pin $pins {
            $pin disconnect
            $pin connect $branch_net
        }
        $branch setLocation [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}] \
            [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
        $branch setPlacementStatus PLACED
        puts "scan: enable branch of $domain drives [llength $pins] test enables"
    }
    global_connect
}

# long scan wires and the enable tree
estimate_parasitics -placement
repair_design

set chains [write_scan_record $block $build_dir/scan_chains.tsv [expr {[info exists scan_first_chain] ? $scan_first_chain : 0}]]
puts "scan: $chains chains recorded in $build_dir/scan_chains.tsv"

# the enable's tree, level by level
set level_nets [list [[$block findBTerm scan_en] getNet]]
set depth 0
while {$level_nets ne {}} {
    set next {}
    set sinks 0
    foreach net $level_nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend next [[$inst findITerm Y] getNet]
            } else {
                incr sinks
            }
        }
    }
    puts [format "scan: enable level %d, %d nets, %d enable pins" $depth [llength $level_nets] $sinks]
    set level_nets $next
    incr depth
}

write_db $build_dir/7_stitch.odb
