source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/summary.tcl
source $::env(FLOW_DIR)/scan_trace.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
file mkdir $build_dir/reports
set log [open $build_dir/reports/eco_edits.txt w]

# start cells, with their placement status
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

proc note {text} {
    puts $::log $text
    puts "eco: $text"
}

# Port nets are held against repair; a new load may still join them.
proc attach {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the start database"
    }
    return $net
}

# the patch: new registers, new cells and the register inputs they drive
set edits {}
set source [open $::env(ECO_EDITS)]
foreach line [split [read $source] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend edits [split $line "\t"]
}
close $source

global_route -start_incremental
set touched {}

# New registers are scan flops of the same drive and Vt, on the clock net and
# scan enable of their sibling, so that no clock tree cell changes. SI loops
# back to QN until the chain is stitched.
set new_registers {}
foreach edit $edits {
    lassign $edit kind name master sibling_name
    if {$kind ne "register"} continue
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        error "register $name: no scan twin for $master"
    }
    set sibling [$block findInst $sibling_name]
    if {$sibling eq "NULL"} {
        error "register $name: no sibling $sibling_name"
    }
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    set output [odb::dbNet_create $block "eco_net_[regsub -all {[^A-Za-z0-9_]} $name _]"]
    [$flop findITerm QN] connect $output
    [$flop findITerm SI] connect $output
    foreach pin {CLK SE} {
        attach [$flop findITerm $pin] [[$sibling findITerm $pin] getNet]
    }
    dict set new_registers $name [list $flop $sibling]
    lappend touched [$output getName]
    note "register $name ($master as [[$flop getMaster] getName]) beside $sibling_name"
}

# a source is a start net, a net of the patch, or @REGISTER/PIN of a new register
proc source_net {name} {
    if {[string index $name 0] eq "@"} {
        lassign [split [string range $name 1 end] /] register pin
        return [[[lindex [dict get $::new_registers $register] 0] findITerm $pin] getNet]
    }
    return [find_net $name]
}

# new cells of the patch, named eco_N, each driving its net eco_net_N
set new_cells {}
foreach edit $edits {
    lassign $edit kind name master output net_name inputs
    if {$kind ne "cell"} continue
    if {[$db findMaster $master] eq "NULL"} {
        error "cell $name: no master $master"
    }
    set cell [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block $net_name]
    [$cell findITerm $output] connect $net
    foreach connection [split $inputs] {
        lassign [split $connection =] pin value
        attach [$cell findITerm $pin] [source_net $value]
    }
    lappend new_cells $cell
    lappend touched $net_name
}
note "[llength $new_cells] cells of the patch"

# changed register inputs move to their new cones
set freed {}
foreach edit $edits {
    lassign $edit kind name pin value
    if {$kind ne "connect"} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no register $name"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    attach $iterm [source_net $value]
    lappend touched [[$iterm getNet] getName]
    if {$old ne "NULL" && ![dict exists $new_registers $name]} {
        lappend freed [$old getName]
        lappend touched [$old getName]
    }
    note "input $name/$pin from [[$iterm getNet] getName]"
}

# Logic that only the old cones used is removed, net by net from the freed
# inputs back towards the registers.
proc has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set removed {}
while {[llength $freed]} {
    set net [$block findNet [lindex $freed 0]]
    set freed [lrange $freed 1 end]
    if {$net eq "NULL" || [has_loads $net]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [dict exists $new_registers [$inst getName]]} continue
    set busy 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
            set busy 1
        }
    }
    if {$busy} continue
    foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal]} {
            lappend freed [$input getName]
            lappend touched [$input getName]
        }
    }
    lappend removed "[$inst getName] ([$master getName])"
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
note "[llength $removed] cells of the old cones removed"

# Placement: each new cell goes to the middle of the start cells it connects
# to, or of new cells already placed, and takes the nearest run of fillers in
# a row that is as wide as itself. No start cell moves; the fillers that give
# way are listed as removed, and the gaps they leave are filled at the end.
proc middle {inst placed} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[regexp {^clknet|^clkload} [$net getName]] || [llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} continue
            set box [$neighbour getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {$xs eq {}} {
        return {}
    }
    set count [llength $xs]
    return [list [expr {round(double([tcl::mathop::+ {*}$xs]) / $count)}] \
                 [expr {round(double([tcl::mathop::+ {*}$ys]) / $count)}]]
}

proc filler_rows {} {
    set rows {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isFiller]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
    dict for {y fillers} $rows {
        dict set rows $y [lsort -integer -index 0 $fillers]
    }
    return $rows
}

# the cheapest run of fillers for a cell of this width: distance from the
# target, and half a micron more where the run is wider than the cell
proc best_run {rows width target_x target_y} {
    set best {}
    set reach [expr {3 * $::dbu}]
    set gap_cost [expr {$::dbu / 2}]
    dict for {y fillers} $rows {
        set dy [expr {abs($y - $target_y)}]
        if {$dy > $reach} continue
        set count [llength $fillers]
        for {set first 0} {$first < $count} {incr first} {
            lassign [lindex $fillers $first] x0 x1
            set cost [expr {abs($x0 - $target_x) + $dy}]
            if {$best ne {} && $cost >= [lindex $best 0]} continue
            set last $first
            while {$x1 - $x0 < $width && $last + 1 < $count} {
                lassign [lindex $fillers [expr {$last + 1}]] next_x0 next_x1
                if {$next_x0 != $x1} break
                incr last
                set x1 $next_x1
            }
            if {$x1 - $x0 < $width} continue
            if {$x1 - $x0 > $width} {
                set cost [expr {$cost + $gap_cost}]
            }
            if {$best eq {} || $cost < [lindex $best 0]} {
                set best [list $cost $y $first $last $x0]
            }
        }
    }
    return $best
}

proc place_new {insts} {
    set placed {}
    foreach inst [$::block getInsts] {
        if {[lsearch -exact $insts $inst] < 0} {
            dict set placed [$inst getName] 1
        }
    }
    set rows [filler_rows]
    set pending $insts
    set cleared 0
    while {[llength $pending]} {
        set left {}
        foreach inst $pending {
            set point [middle $inst $placed]
            if {$point eq {}} {
                lappend left $inst
                continue
            }
            set best [best_run $rows [[$inst getMaster] getWidth] {*}$point]
            if {$best eq {}} {
                error "no free run of fillers near [$inst getName] at $point"
            }
            lassign $best cost y first last x
            set fillers [dict get $rows $y]
            set orient [[$::block findInst [lindex $fillers $first 2]] getOrient]
            foreach entry [lrange $fillers $first $last] {
                set filler [$::block findInst [lindex $entry 2]]
                lappend ::removed "[lindex $entry 2] ([[$filler getMaster] getName])"
                odb::dbInst_destroy $filler
                incr cleared
            }
            dict set rows $y [lreplace $fillers $first $last]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
        if {[llength $left] == [llength $pending]} {
            error "[llength $left] new cells connect to nothing placed: [lmap inst $left {$inst getName}]"
        }
        set pending $left
    }
    note "$cleared fillers give way to [llength $insts] new cells"
}

set new_insts [concat [lmap {name pair} $new_registers {lindex $pair 0}] $new_cells]
place_new $new_insts

# Each new flop joins its sibling's chain after the chain's flop nearest to
# it: it takes over that flop's successor link.
proc chain_successor {flop} {
    set net [[$flop findITerm QN] getNet]
    set frontier [list $net]
    while {[llength $frontier]} {
        set current [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                lappend frontier [[$inst findITerm Y] getNet]
            }
        }
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return $bterm
            }
        }
    }
    error "[$flop getName] has no successor in its chain"
}

set chains [write_scan_record $block $build_dir/scan_chains_start.tsv [expr {[info exists scan_first_chain] ? $scan_first_chain : 0}]]
set record [open $build_dir/scan_chains_start.tsv]
set chain_of {}
foreach line [split [read $record] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line "\t"] chain position name
    dict set chain_of $name $chain
}
close $record

dict for {name pair} $new_registers {
    lassign $pair flop sibling
    set chain [dict get $chain_of [$sibling getName]]
    lassign [$flop getLocation] x y
    set best {}
    dict for {member member_chain} $chain_of {
        if {$member_chain ne $chain} continue
        lassign [[$block findInst $member] getLocation] mx my
        set distance [expr {abs($mx - $x) + abs($my - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $member]
        }
    }
    set before [$block findInst [lindex $best 1]]
    set link [chain_successor $before]
    set link_net [$link getNet]
    [$flop findITerm SI] disconnect
    attach [$flop findITerm SI] $link_net
    if {[$link getTypeName] eq "dbITerm"} {
        $link disconnect
        $link connect [[$flop findITerm QN] getNet]
    } else {
        error "$name would end chain $chain: not handled"
    }
    lappend touched [$link_net getName] [[[$flop findITerm QN] getNet] getName]
    dict set chain_of $name $chain
    note "scan $name in chain $chain after [$before getName]"
}

# Repair touches only the patch: every start cell and every net that the
# patch left alone is held.
set touched_names [lsort -unique $touched]
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$block getNets] {
    if {[lsearch -exact -sorted $touched_names [$net getName]] < 0 && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}

read_spef $::env(ECO_SPEF)
write_summary $build_dir/reports/eco_before_repair.rpt eco
set before_repair [llength [$block getInsts]]
repair_design
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
write_summary $build_dir/reports/eco_repaired.rpt eco
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco_*]] -format full_clock_expanded >> $build_dir/reports/eco_repaired.rpt
report_checks -path_delay min -through [get_pins -of_objects [get_cells eco_*]] -format full_clock_expanded >> $build_dir/reports/eco_repaired.rpt

# Hold in shift mode as well. Commands stay in the first mode, but the
# reports after this would not be that mode's alone, so sign-off gives the
# final figures.
set shift_sdc [string map {.func.sdc .shift.sdc} $::env(SDC)]
read_sdc -mode shift $shift_sdc
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $hold_margin
foreach object $held {
    $object setDoNotTouch 0
}

set repair_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]] && [lsearch -exact $new_insts $inst] < 0} {
        lappend repair_cells $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend touched [[$iterm getNet] getName]
            }
        }
    }
}
note "[llength $repair_cells] cells of repair: [lmap inst $repair_cells {$inst getName}]"
if {[llength $repair_cells]} {
    place_new $repair_cells
}

# routes of the touched nets, anew
set rerouted {}
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
}
note "[llength $rerouted] nets routed anew"
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $build_dir/reports/eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# fill the gaps that the new cells left
filler_placement -prefix ECO_FILLER_ $filler_masters
global_connect
check_placement

foreach cell $removed {
    puts $log "removed $cell"
}
close $log

set chains [write_scan_record $block $build_dir/scan_chains.tsv [expr {[info exists scan_first_chain] ? $scan_first_chain : 0}]]
puts "eco: $chains scan chains recorded"
write_db $build_dir/14_eco.odb
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* ECO_FILLER*} $build_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
