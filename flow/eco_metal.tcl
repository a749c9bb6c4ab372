source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/summary.tcl
source $::env(FLOW_DIR)/scan_trace.tcl
source $::env(FLOW_DIR)/clock_root.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
file mkdir $build_dir/reports
set log [open $build_dir/reports/eco_edits.txt w]

proc note {text} {
    puts $::log $text
    puts "eco: $text"
}

# start cells and their places, which no step may change
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# the patch: the spare flop, the spare gates and the readers that move
set edits {}
set source [open $::env(ECO_EDITS)]
foreach line [split [read $source] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend edits [split $line "\t"]
}
close $source

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the start database"
    }
    return $net
}

# A spare is free while its inputs sit on its group's tie net and, for a gate,
# its output drives nothing.
proc group_of {inst} {
    regexp {^(spare_g\d+)_} [$inst getName] -> group
    return $group
}

proc is_free {inst} {
    set tie [$::block findNet "[group_of $inst]_tie"]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ni {CLK SE SI} && [$iterm getNet] ne $tie} {
            return 0
        }
        if {[$iterm isOutputSignal] && ![string match spare_*_flop_* [$inst getName]] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc distance {inst point} {
    lassign [$inst getLocation] x y
    return [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
}

# the nearest free spare of a kind, and of a clock for a flop
proc take_spare {kind point {clock ""}} {
    set best {}
    foreach inst [$::block getInsts] {
        if {![string match "spare_g*_${kind}_*" [$inst getName]] || ![is_free $inst]} continue
        if {[dict exists $::taken [$inst getName]]} continue
        if {$clock ne "" && [[clock_root_net $inst] getName] ne $clock} continue
        set gap [distance $inst $point]
        if {$best eq {} || $gap < [lindex $best 0]} {
            set best [list $gap $inst]
        }
    }
    if {$best eq {}} {
        error "no free spare $kind[expr {$clock ne "" ? " on $clock" : ""}]"
    }
    set inst [lindex $best 1]
    dict set ::taken [$inst getName] $kind
    note [format "spare %s (%s) for %s, %.1f um from the readers" [$inst getName] [[$inst getMaster] getName] $kind [expr {[lindex $best 0] / $::dbu}]]
    return $inst
}

# Spares and the nets they meet are held against repair; an edit frees them
# for its own connection alone.
proc attach {iterm net} {
    set inst [$iterm getInst]
    set held_inst [$inst isDoNotTouch]
    set held_net [$net isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set held_old [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held_old
        lappend ::touched [$old getName]
    }
    $iterm connect $net
    $net setDoNotTouch $held_net
    $inst setDoNotTouch $held_inst
    lappend ::touched [$net getName]
}

# the readers' middle, where the spares are taken
set xs {}
set ys {}
foreach edit $edits {
    lassign $edit kind name
    if {$kind ne "rewire"} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no reader $name"
    }
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
}
set readers_middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]

global_route -start_incremental
set taken {}
set touched {}
set made {}

# The flop keeps its clock and its place in the scan chain; only its data
# input leaves the tie net. Its QN already drives the next flop's SI.
foreach edit $edits {
    lassign $edit kind register signal clock
    if {$kind ne "flop"} continue
    set flop [take_spare flop $readers_middle $clock]
    attach [$flop findITerm D] [find_net $signal]
    dict set made @flop [[$flop findITerm QN] getNet]
    note "flop $register is [$flop getName], D from $signal, clock [[clock_root_net $flop] getName]"
}

proc source_net {name} {
    if {[string index $name 0] eq "@"} {
        if {![dict exists $::made $name]} {
            error "$name is used before it is made"
        }
        return [dict get $::made $name]
    }
    return [find_net $name]
}

foreach edit $edits {
    lassign $edit kind name spare_kind inputs
    if {$kind ne "gate"} continue
    set gate [take_spare $spare_kind $readers_middle]
    set output [odb::dbNet_create $block "eco_[$gate getName]"]
    attach [$gate findITerm Y] $output
    foreach connection [split $inputs] {
        lassign [split $connection =] pin value
        attach [$gate findITerm $pin] [source_net $value]
    }
    dict set made @$name $output
    note "gate $name is [$gate getName] ($spare_kind): $inputs"
}

foreach edit $edits {
    lassign $edit kind name pin value
    if {$kind ne "rewire"} continue
    set iterm [[$block findInst $name] findITerm $pin]
    set old [[$iterm getNet] getName]
    attach $iterm [source_net $value]
    note "reader $name/$pin from [[$iterm getNet] getName], was $old"
}

# timing of the patch on estimated wires, before any wire is drawn
proc patch_report {file} {
    set pins {}
    dict for {name kind} $::taken {
        lappend pins {*}[get_pins -of_objects [get_cells $name]]
    }
    set channel [open $file w]
    close $channel
    foreach corner {slow fast} {
        report_checks -corner $corner -path_delay max -through $pins -format full_clock_expanded >> $file
        report_checks -corner $corner -path_delay min -through $pins -format full_clock_expanded >> $file
    }
}

# Hold at the spare flop's data input is mended with spare hold buffers of the
# nearest groups, one at a time, never with a new cell.
proc data_hold_slack {flop} {
    return [get_property [get_pins [$flop getName]/D] slack_min]
}

read_spef $::env(ECO_SPEF)
set flop_name [lindex [dict keys [dict filter $taken value flop]] 0]
set flop [$block findInst $flop_name]
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set slack [data_hold_slack $flop]
    note [format "hold at %s/D %.1f ps" $flop_name $slack]
    if {$slack >= $hold_margin} break
    set buffer [take_spare hold [$flop getLocation]]
    set data [[$flop findITerm D] getNet]
    set delayed [odb::dbNet_create $block "eco_[$buffer getName]"]
    attach [$buffer findITerm Y] $delayed
    attach [$buffer findITerm A] $data
    attach [$flop findITerm D] $delayed
}
write_summary $build_dir/reports/eco_before_route.rpt eco

# The used spares' tie nets lose loads and the moved readers' old nets lose a
# pin, so they are routed again with the patch's own nets.
set rerouted {}
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
}
note "[llength $rerouted] nets routed anew: $rerouted"
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/reports/eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# no start cell may have gone, moved, turned or changed master
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend changed "added $name"
        continue
    }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend changed "changed $name"
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
    lappend changed "[expr {[dict size $start_cells] - [llength [$block getInsts]]}] cells fewer"
}
if {$changed ne {}} {
    error "the metal ECO changed the base layers: [lrange $changed 0 9]"
}
note "base layers: [dict size $start_cells] cells, none added, removed, moved or resized"

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
patch_report $build_dir/reports/eco_paths.rpt
write_summary $build_dir/reports/eco_final.rpt eco

set wire 0
foreach name $rerouted {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        set wire [expr {$wire + [[$net getWire] getLength]}]
    }
}
note [format "wire of the rerouted nets %.1f um" [expr {$wire / double($dbu)}]]
close $log

set chains [write_scan_record $block $build_dir/scan_chains.tsv [expr {[info exists scan_first_chain] ? $scan_first_chain : 0}]]
puts "eco: $chains scan chains recorded"
write_db $build_dir/14_eco.odb
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/final.v
