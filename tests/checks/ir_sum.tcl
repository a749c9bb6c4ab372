package require json

# usage: tclsh ir_sum.tcl [-crosscheck FOLDER] -copies {LEVEL COUNT ...} -supply_mv MV LIMIT_PCT TOP_REPORT PARTITION_REPORT...
set crosscheck {}
set copies {}
set supply_mv {}
while {[string match -* [lindex $argv 0]]} {
    switch -- [lindex $argv 0] {
        -crosscheck {set crosscheck [lindex $argv 1]}
        -copies {set copies [lindex $argv 1]}
        -supply_mv {set supply_mv [lindex $argv 1]}
        default {puts "FAIL ir_sum: unknown option [lindex $argv 0]"; exit 1}
    }
    set argv [lrange $argv 2 end]
}
lassign $argv limit top_report
set partition_reports [lrange $argv 2 end]
set problems {}

proc read_report {report} {
    if {![file exists $report]} {
        error "$report is missing"
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {[catch {json::json2dict $text} data]} {
        error "$report is not JSON"
    }
    return $data
}

# worst drop of each rail in one level's sign-off report, in percent and in mV
proc rail_drops {report} {
    set data [read_report $report]
    if {![dict exists $data checks ir items]} {
        error "$report holds no ir check"
    }
    set drops {}
    foreach item [dict get $data checks ir items] {
        set name [dict get $item name]
        if {![regexp {^drop/(\S+)$} $name -> rail]} continue
        if {[dict get $item status] eq "error"} {
            error "$report: $name could not run: [dict get $item text]"
        }
        if {![regexp {^([0-9.eE+-]+) %} [dict get $item text] -> percent] || ![string is double -strict $percent]} {
            error "$report: $name has no drop in '[dict get $item text]'"
        }
        if {![regexp {, ([0-9.eE+-]+) mV } [dict get $item text] -> millivolts] || ![string is double -strict $millivolts]} {
            error "$report: $name has no drop in mV in '[dict get $item text]'"
        }
        dict set drops $rail [list $percent $millivolts]
    }
    if {[dict size $drops] == 0} {
        set texts [lmap item [dict get $data checks ir items] {dict get $item text}]
        error "$report has no rail drop (ir [dict get $data checks ir status]: [join $texts {; }])"
    }
    return $drops
}

proc figure {report name} {
    set data [read_report $report]
    if {![dict exists $data figures $name] || ![string is double -strict [dict get $data figures $name]]} {
        error "$report gives no $name"
    }
    return [dict get $data figures $name]
}

# the project's own estimate of a level, FOLDER/LEVEL/drops.txt
proc estimate_drops {level} {
    set file [file join $::crosscheck $level drops.txt]
    if {![file exists $file]} {
        error "$file is missing"
    }
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    set drops {}
    foreach line $lines {
        if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
            error "$file: unread line '$line'"
        }
        dict set drops {*}$line
    }
    if {[dict size $drops] == 0} {
        error "$file holds no drop"
    }
    return $drops
}

proc level_of {report} {
    return [file tail [file dirname $report]]
}

# The own estimate is kept by design top, which a report names; its folder
# follows the configuration, and an ECO's is not the level's name.
proc top_of {report} {
    set data [read_report $report]
    if {![dict exists $data top]} {
        error "$report names no top"
    }
    return [dict get $data top]
}

# the top's drop must carry every partition copy's current
if {$copies eq {}} {
    lappend problems "no -copies given"
} elseif {[catch {
    set carried [figure $top_report macro_power_mw]
    set drawn 0.0
    set parts {}
    foreach report $partition_reports {
        set level [level_of $report]
        if {![dict exists $copies $level]} {
            error "no copy count for $level"
        }
        set power [figure $report power_mw]
        set drawn [expr {$drawn + [dict get $copies $level] * $power}]
        lappend parts [format "%d x %s %.2f mW" [dict get $copies $level] $level $power]
    }
    if {$carried < 0.99 * $drawn} {
        error [format "the top's drop carries %.2f mW of blocks, less than its partitions draw (%.2f mW: %s)" $carried $drawn [join $parts {, }]]
    }
    set current_note [format "the top's drop carries %.2f mW of blocks (%s)" $carried [join $parts {, }]]
} message]} {
    lappend problems $message
}

if {[llength $partition_reports] == 0} {
    lappend problems "no partition report given"
}
if {![string is double -strict $supply_mv] || $supply_mv <= 0} {
    lappend problems "no -supply_mv given"
}
if {[catch {rail_drops $top_report} top_drops]} {
    lappend problems $top_drops
    set top_drops {}
}
set partition_drops {}
foreach report $partition_reports {
    if {[catch {rail_drops $report} drops]} {
        lappend problems $drops
    } else {
        dict set partition_drops $report $drops
    }
}

# every rail of the top adds the worst partition's drop on it
set figures {}
set over {}
dict for {rail top_figures} $top_drops {
    lassign $top_figures top_drop top_mv
    set worst 0.0
    set worst_mv 0.0
    set worst_level none
    foreach report $partition_reports {
        if {![dict exists $partition_drops $report]} continue
        if {![dict exists $partition_drops $report $rail]} {
            lappend problems "$report has no drop on $rail"
            continue
        }
        lassign [dict get $partition_drops $report $rail] drop millivolts
        if {$drop > $worst} {
            set worst $drop
            set worst_level [level_of $report]
        }
        set worst_mv [expr {max($worst_mv, $millivolts)}]
    }
    set total [expr {$top_drop + $worst}]
    set total_mv [expr {$top_mv + $worst_mv}]
    lappend figures [format "%s %.3f%% (top %.3f%% + %s %.3f%%), %.2f mV" $rail $total $top_drop $worst_level $worst $total_mv]
    if {$total > $limit} {
        lappend over $rail
    }
    # The specification states its targets at SS, so the millivolts must also
    # stay within the limit's share of the slow corner's supply.
    if {[string is double -strict $supply_mv] && $total_mv > $limit / 100.0 * $supply_mv} {
        lappend over "$rail in mV"
    }
}

# The own estimate is printed beside sign-off's sum and does not decide.
set estimate_line {}
if {$crosscheck ne {}} {
    if {[catch {
        set top_estimate [estimate_drops [top_of $top_report]]
        set sums {}
        dict for {rail drop} $top_estimate {
            set worst 0.0
            foreach report $partition_reports {
                set estimate [estimate_drops [top_of $report]]
                if {[dict exists $estimate $rail] && [dict get $estimate $rail] > $worst} {
                    set worst [dict get $estimate $rail]
                }
            }
            lappend sums [format "%s %.3f%%" $rail [expr {$drop + $worst}]]
        }
        set estimate_line "own estimate, for comparison only: [join $sums {, }]"
    } message]} {
        lappend problems "cross-check: $message"
    }
}

if {$problems ne {}} {
    puts "FAIL ir_sum: [join $problems {; }]"
    exit 1
}
set state [expr {$over ne {} ? "FAIL" : "PASS"}]
puts [format "%s ir_sum: sign-off's drops %s against %s%% on every rail, and %.2f mV (%s%% of %s mV)" \
    $state [join $figures {, }] $limit [expr {$limit / 100.0 * $supply_mv}] $limit $supply_mv]
puts "INFO ir_sum: $current_note"
if {$estimate_line ne {}} {
    puts "INFO ir_sum: $estimate_line"
}
exit [expr {$over ne {} ? 1 : 0}]
