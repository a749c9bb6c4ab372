source $::env(FLOW_DIR)/load.tcl
read_db $build_dir/13_finish.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

# early and late clock arrival at a pin, from its clock's rising edge
proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

# A partition's own tree, as its timing view was written: the earliest and
# latest clock pin behind its clk port.
proc partition_tree {partition corner} {
    set channel [open $::env(BUILD_ROOT)/$partition/abstract/$partition.$corner.latency.rpt]
    set text [read $channel]
    close $channel
    if {![regexp {\n\s*([0-9.]+)\s+([0-9.]+) latency} $text -> least most]} {
        error "no latency in the $corner view of $partition"
    }
    return [list $least $most]
}

set report [open $build_dir/reports/clock_levels.rpt w]
foreach corner $corners {
    set top_early {}
    set top_late {}
    foreach pin [all_registers -clock clk -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        lassign [arrival $pin $corner] early late
        lappend top_early $early
        lappend top_late $late
    }
    set least [tcl::mathfunc::min {*}$top_early]
    set most [tcl::mathfunc::max {*}$top_late]
    puts $report [format "%-5s top registers      %4d  %7.1f to %7.1f ps" $corner [llength $top_early] $least $most]

    foreach pin [get_pins */clk] {
        set partition [get_property [$pin instance] ref_name]
        lassign [arrival $pin $corner] early late
        lassign [partition_tree $partition $corner] tree_least tree_most
        set first [expr {$early + $tree_least}]
        set last [expr {$late + $tree_most}]
        puts $report [format "%-5s %-24s pin %6.1f to %6.1f, registers %6.1f to %6.1f ps" \
            $corner [get_full_name [$pin instance]] $early $late $first $last]
        set least [expr {min($least, $first)}]
        set most [expr {max($most, $last)}]
    }
    puts $report [format "%-5s skew across both levels %.1f ps (%.1f to %.1f)\n" $corner [expr {$most - $least}] $least $most]
}
close $report
