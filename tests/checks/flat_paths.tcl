set corner $::env(CORNER)
set kit $::env(PLATFORM_DIR)
set slack_limit [expr {[info exists ::env(SLACK_BELOW_PS)] ? $::env(SLACK_BELOW_PS) : 0}]
set path_limit [expr {[info exists ::env(PATH_LIMIT)] ? $::env(PATH_LIMIT) : 50000}]

source [file join [file dirname [info script]] flat_load.tcl]

# level of a pin: a partition copy or the top
proc part_of {name} {
    foreach copy {u_front_end g_slice_0_u_slice g_slice_1_u_slice g_slice_2_u_slice g_slice_3_u_slice} {
        if {[string first "$copy/" $name] == 0} {
            return $copy
        }
    }
    return top
}

# what a path starts or ends at
proc kind_of {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set leaf [lindex [split $name /] end]
    if {[string match fakeregfile* $cell]} {
        return "sram.$leaf"
    }
    if {[string match ICG* $cell]} {
        return clock_gate
    }
    if {$leaf in {SE SI}} {
        return "flop.$leaf"
    }
    return flop
}

set ends [find_timing_paths -path_delay max -group_path_count $path_limit -endpoint_path_count 1 -slack_max $slack_limit -sort_by_slack]
puts "INFO paths $corner: [llength $ends] endpoints with setup slack below $slack_limit ps"

set groups [dict create]
foreach end $ends {
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    set slack [get_property $end slack]
    set key "[part_of [get_full_name $start_pin]]:[kind_of $start_pin] -> [part_of [get_full_name $end_pin]]:[kind_of $end_pin]"
    set key [regsub -all {\[\d+\]} [regsub -all {g_slice_\d_u_slice} $key slice] {}]
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 $slack $start_pin $end_pin]
    }
    lassign [dict get $groups $key] count worst start finish
    dict set groups $key [list [incr count] $worst $start $finish]
}

# groups by worst slack, each with its worst path
set rows {}
dict for {key value} $groups {
    lappend rows [list $key {*}$value]
}
foreach row [lsort -real -index 2 $rows] {
    lassign $row key count worst start finish
    puts [format "GROUP %-60s %6d endpoints, worst %7.1f ps" $key $count $worst]
}
foreach row [lsort -real -index 2 $rows] {
    lassign $row key count worst start finish
    puts "\nPATH $key"
    report_checks -path_delay max -from $start -to $finish \
        -fields {fanout cap slew} -digits 1 -format full_clock_expanded
}
