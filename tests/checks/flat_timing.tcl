set corner $::env(CORNER)
set kit $::env(PLATFORM_DIR)
set failures 0

proc result {state name text} {
    puts [format "%-4s %-16s %s" $state $name $text]
    if {$state ne "PASS" && $state ne "INFO"} {
        incr ::failures
    }
}

proc check {name condition text} {
    result [expr {$condition ? "PASS" : "FAIL"}] $name $text
}

source [file join [file dirname [info script]] flat_load.tcl]

# Tie cells and drivers that reach no load have no wires, and count as met.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section {}
set missing {}
set counts {}
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
        dict set counts $section $count
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
        lappend missing "$name (not found)"
        continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set loads 0
    foreach net [get_nets -quiet -of_objects $pin] {
        foreach other [get_pins -quiet -of_objects $net] {
            if {![get_property $other is_hierarchical] && [get_property $other direction] eq "input"} {
                incr loads
            }
        }
    }
    if {![string match TIE* $cell] && $loads > 0} {
        lappend missing "$name ($section)"
    }
}
if {[dict size $counts] != 2} {
    result FAIL parasitics "annotation report not understood: [string range [string trim $annotation] 0 200]"
} else {
    check parasitics [expr {$missing eq {}}] "[llength $missing] loaded drivers without full parasitics\
        ([dict get $counts unannotated] unannotated and [dict get $counts {partially unannotated}] in part, ties and unloaded ones aside) [lrange $missing 0 4]"
}

# slack
set setup [worst_slack -max]
set hold [worst_slack -min]
if {$corner eq "slow"} {
    check setup [expr {$setup >= 0}] [format "worst %.1f ps" $setup]
} else {
    result INFO setup [format "worst %.1f ps, judged at the slow corner" $setup]
}
check hold [expr {$hold >= 0}] [format "worst %.1f ps" $hold]

# clock arrival at every core register, top and partition copies
set period [get_property [get_clocks clk] period]
set arrivals [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} continue
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    set name [get_full_name $pin]
    set part top
    dict for {copy partition} $copies {
        if {[string first "$copy/" $name] == 0} {
            set part $copy
        }
    }
    dict lappend arrivals $part [get_property $pin arrival_max_rise]
}
set all {}
set parts {}
foreach part [concat top [dict keys $copies]] {
    if {![dict exists $arrivals $part]} {
        lappend parts "$part none"
        continue
    }
    set values [dict get $arrivals $part]
    lappend all {*}$values
    lappend parts [format "%s %.0f to %.0f" $part [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
if {[llength [dict keys $arrivals]] != 1 + [dict size $copies]} {
    result FAIL clock_skew "registers missing from some level: [join $parts {, }]"
} else {
    set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
    check clock_skew [expr {$skew <= 100.0}] [format "%.1f ps over %d registers, allowed 100 ps (late arrivals in ps: %s)" \
        $skew [llength $all] [join $parts {, }]]
}

# port budgets of the partitions from their sign-off files
proc port_budgets {file} {
    set channel [open $file]
    set sections [regsub -all -line {^\[} [read $channel] "\x01\["]
    close $channel
    set budgets {}
    foreach block [split $sections "\x01"] {
        if {![string match {\[\[timing.port\]\]*} $block]} continue
        if {![regexp {name\s*=\s*(\[[^\]]*\]|"[^"]*")} $block -> names]
                || ![regexp {input_pct\s*=\s*\[\s*[\d.]+\s*,\s*([\d.]+)\s*\]} $block -> input_max]
                || ![regexp {output_pct\s*=\s*\[\s*[\d.]+\s*,\s*([\d.]+)\s*\]} $block -> output_max]} {
            error "$file: a port entry without name, input_pct or output_pct"
        }
        set modes func
        regexp {modes\s*=\s*\[([^\]]*)\]} $block -> modes
        if {[string first func $modes] < 0} continue
        lappend budgets [list [regexp -all -inline {[^\s",\[\]]+} $names] $input_max $output_max]
    }
    return $budgets
}

proc budget_of {budgets port} {
    foreach budget $budgets {
        foreach pattern [lindex $budget 0] {
            if {[string match $pattern $port]} {
                return $budget
            }
        }
    }
    return {}
}

proc known_arrival {object} {
    set arrival [get_property $object arrival_max]
    if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
        return $arrival
    }
    return {}
}

# A port's arrival is taken at the first cell pins beyond it, inside the copy
# for an input and outside for an output, so it holds the wire on that side
# too. It counts from the mean clock arrival at the copy's registers.
set over {}
set unbudgeted {}
set checked 0
set port_table [open $::env(PORT_TABLE) w]
puts $port_table "copy,port,direction,arrival_pct,budget_pct"
set quiet {}
set worst {}
dict for {copy partition} $copies {
    set budgets [port_budgets signoff/$partition$::env(CONFIG_SUFFIX).toml]
    set values [dict get $arrivals $copy]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
    foreach pin [get_pins $copy/*] {
        set port [lindex [split [get_full_name $pin] /] end]
        if {$port eq "clk"} continue
        set direction [get_property $pin direction]
        set budget [budget_of $budgets [regsub {\[\d+\]$} $port {}]]
        if {$budget eq {}} {
            lappend unbudgeted "$copy/$port"
            continue
        }
        lassign $budget - input_max output_max
        set limit [expr {$direction eq "input" ? $input_max : 100.0 - $output_max}]

        # leaf pins of the port's net on the far side
        set latest {}
        if {$direction eq "input"} {
            set nets [get_nets [string map {[ \\[ ] \\]} "$copy/$port"]]
        } else {
            set nets [get_nets -of_objects $pin]
        }
        foreach net $nets {
            foreach leaf [get_pins -of_objects $net] {
                if {[get_property $leaf is_hierarchical]} continue
                set inside [expr {[string first "$copy/" [get_full_name $leaf]] == 0}]
                if {[get_property $leaf direction] ne "input" || $inside != ($direction eq "input")} continue
                lappend latest {*}[known_arrival $leaf]
            }
            if {$direction eq "output"} {
                foreach top_port [get_ports -quiet -of_objects $net] {
                    lappend latest {*}[known_arrival $top_port]
                }
            }
        }
        if {$latest eq {}} {
            lappend quiet $copy/$port
            continue
        }
        incr checked
        set share [expr {100.0 * ([tcl::mathfunc::max {*}$latest] - $mean) / $period}]
        if {$worst eq {} || $share - $limit > [lindex $worst 1] - [lindex $worst 2]} {
            set worst [list "$copy/$port" $share $limit]
        }
        puts $port_table [format "%s,%s,%s,%.2f,%.0f" $copy $port $direction $share $limit]
        if {$share > $limit} {
            lappend over [format "%s/%s %.1f%% > %.0f%%" $copy $port $share $limit]
        }
    }
}
close $port_table
if {$unbudgeted ne {}} {
    result FAIL port_budgets "[llength $unbudgeted] ports without a budget: [lrange $unbudgeted 0 4]"
}
if {$quiet ne {}} {
    result INFO quiet_ports "[llength $quiet] ports carry no timed path: $quiet"
}
if {$worst eq {}} {
    result FAIL port_budgets "no partition port carries a timed path"
} else {
    check port_budgets [expr {$over eq {}}] "[format "%d of %d ports over budget, worst %s at %.1f%% of %.0f%%" \
        [llength $over] $checked [lindex $worst 0] [lindex $worst 1] [lindex $worst 2]] [lrange $over 0 4]"
}

puts [expr {$failures ? "FAIL flat_timing $corner: $failures failed" : "PASS flat_timing $corner"}]
exit [expr {$failures ? 1 : 0}]
