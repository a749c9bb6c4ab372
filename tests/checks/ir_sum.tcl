package require json

# usage: tclsh ir_sum.tcl [-estimates FOLDER] LIMIT_PCT TOP_REPORT PARTITION_REPORT...
set estimates {}
if {[lindex $argv 0] eq "-estimates"} {
    set estimates [lindex $argv 1]
    set argv [lrange $argv 2 end]
}
lassign $argv limit top_report
set partition_reports [lrange $argv 2 end]
set problems {}
set sources {}

# worst drop of each rail in one level's sign-off report
proc rail_drops {report} {
    if {![file exists $report]} {
        error "$report is missing"
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    if {[catch {json::json2dict $text} data]} {
        error "$report is not JSON"
    }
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
        dict set drops $rail $percent
    }
    if {[dict size $drops] == 0} {
        set texts [lmap item [dict get $data checks ir items] {dict get $item text}]
        error "$report has no rail drop (ir [dict get $data checks ir status]: [join $texts {; }])"
    }
    return $drops
}

# The project's own estimate of a level, FOLDER/LEVEL/drops.txt.
proc estimate_drops {level} {
    set file [file join $::estimates $level drops.txt]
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

# With estimates given, each rail takes the larger of sign-off's drop and the
# estimate, because sign-off's ir of the top takes the partitions as blocks
# without their power. The estimate alone stands in where sign-off has no
# rail drop, and a missing estimate fails.
proc level_drops {report} {
    set level [file tail [file dirname $report]]
    set signoff_failed [catch {rail_drops $report} signoff]
    if {$::estimates eq {}} {
        if {$signoff_failed} {
            error $signoff
        }
        dict set ::sources $level "$level from sign-off"
        return $signoff
    }
    if {[catch {estimate_drops $level} estimate]} {
        error "$level: $estimate"
    }
    if {$signoff_failed} {
        dict set ::sources $level "$level from the project's estimate, because $signoff"
        return $estimate
    }
    set drops $estimate
    set picks {}
    dict for {rail percent} $signoff {
        if {![dict exists $drops $rail] || $percent > [dict get $drops $rail]} {
            dict set drops $rail $percent
            lappend picks "$rail sign-off"
        } else {
            lappend picks "$rail estimate"
        }
    }
    dict for {rail percent} $estimate {
        if {![dict exists $signoff $rail]} {
            lappend picks "$rail estimate"
        }
    }
    dict set ::sources $level "$level the larger of sign-off and the project's estimate ([join $picks {, }])"
    return $drops
}

if {[llength $partition_reports] == 0} {
    lappend problems "no partition report given"
}
if {[catch {level_drops $top_report} top_drops]} {
    lappend problems $top_drops
    set top_drops {}
}
set partition_drops {}
foreach report $partition_reports {
    if {[catch {level_drops $report} drops]} {
        lappend problems $drops
    } else {
        dict set partition_drops $report $drops
    }
}

# every rail of the top adds the worst partition's drop on it
set figures {}
set over {}
dict for {rail top_drop} $top_drops {
    set worst 0.0
    set worst_level none
    foreach report $partition_reports {
        if {![dict exists $partition_drops $report]} continue
        if {![dict exists $partition_drops $report $rail]} {
            lappend problems "$report has no drop on $rail"
            continue
        }
        set drop [dict get $partition_drops $report $rail]
        if {$drop > $worst} {
            set worst $drop
            set worst_level [file tail [file dirname $report]]
        }
    }
    set total [expr {$top_drop + $worst}]
    lappend figures [format "%s %.3f%% (top %.3f%% + %s %.3f%%)" $rail $total $top_drop $worst_level $worst]
    if {$total > $limit} {
        lappend over $rail
    }
}

if {$problems ne {}} {
    puts "FAIL ir_sum: [join $problems {; }]"
    exit 1
}
if {$over ne {}} {
    puts "FAIL ir_sum: [join $figures {, }] against $limit% on every rail"
    puts "INFO ir_sum: [join [dict values $sources] {; }]"
    exit 1
}
puts "PASS ir_sum: [join $figures {, }] against $limit% on every rail"
puts "INFO ir_sum: [join [dict values $sources] {; }]"
