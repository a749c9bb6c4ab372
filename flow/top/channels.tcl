source $::env(FLOW_DIR)/load.tcl
read_db $build_dir/10_global_route.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

# partition outlines, by instance name
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set bounds [$inst getBBox]
        dict set outline [string map {\\ {}} [$inst getName]] \
            [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
    }
}
lassign [dict get $outline {g_slice[0].u_slice}] slice0_left slice0_bottom slice0_right
lassign [dict get $outline {g_slice[2].u_slice}] - - - slice2_top
lassign [dict get $outline {g_slice[1].u_slice}] slice1_left slice1_bottom slice1_right
lassign [dict get $outline {g_slice[3].u_slice}] - - - slice3_top
lassign [lindex $keepouts 0] - keepout_bottom
lassign [split $signal_layers -] bottom_layer top_layer

# Each channel is cut across its run: east-west channels by a vertical line,
# the arm and the east channel by a horizontal one.
set band_middle [expr {($slice2_top + $slice0_bottom) / 2}]
set channels [list \
    [list "west band" vertical [expr {($slice0_left + $slice0_right) / 2}] $slice2_top $slice0_bottom] \
    [list "arm, band level" horizontal $band_middle $slice0_right $slice1_left] \
    [list "arm, beside keep-out" horizontal [expr {round(($keepout_bottom + 2.0) * $dbu)}] $slice0_right $slice1_left] \
    [list "write-master region" vertical [expr {($slice1_left + $slice1_right) / 2}] $slice3_top $slice1_bottom] \
    [list "east channel" horizontal [expr {($slice1_bottom + [lindex [dict get $outline {g_slice[1].u_slice}] 3]) / 2}] $slice1_right [$die xMax]]]

# Tracks that cross a cut, less those under the keep-out, and the nets whose
# global route crosses it, for each layer that runs across the cut.
proc cut_usage {direction at from to} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set blocked {}
    foreach box $::keepouts {
        lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
        if {$direction eq "vertical" && $x0 < $at && $x1 > $at} {
            lappend blocked [list $y0 $y1]
        } elseif {$direction eq "horizontal" && $y0 < $at && $y1 > $at} {
            lappend blocked [list $x0 $x1]
        }
    }
    set result {}
    set across [expr {$direction eq "vertical" ? "HORIZONTAL" : "VERTICAL"}]
    set bottom [[[ord::get_db_tech] findLayer $::bottom_layer] getRoutingLevel]
    set top [[[ord::get_db_tech] findLayer $::top_layer] getRoutingLevel]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne $across} continue
        if {[$layer getRoutingLevel] < $bottom || [$layer getRoutingLevel] > $top} continue
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} continue
        set coordinates [expr {$direction eq "vertical" ? [$grid getGridY] : [$grid getGridX]}]
        set tracks 0
        foreach coordinate $coordinates {
            if {$coordinate < $from || $coordinate > $to} continue
            set free 1
            foreach span $blocked {
                if {$coordinate >= [lindex $span 0] && $coordinate <= [lindex $span 1]} {
                    set free 0
                }
            }
            incr tracks $free
        }
        dict set result [$layer getName] [list $tracks 0]
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set crossed {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set name [[$guide getLayer] getName]
            if {![dict exists $result $name] || $name in $crossed} continue
            if {$direction eq "vertical"} {
                set hit [expr {[$box xMin] < $at && [$box xMax] > $at && [$box yMax] > $from && [$box yMin] < $to}]
            } else {
                set hit [expr {[$box yMin] < $at && [$box yMax] > $at && [$box xMax] > $from && [$box xMin] < $to}]
            }
            if {$hit} {
                lappend crossed $name
                lassign [dict get $result $name] tracks used
                dict set result $name [list $tracks [incr used]]
            }
        }
    }
    return $result
}

file mkdir $build_dir/reports
set channel [open $build_dir/reports/channels.rpt w]
puts $channel [format "%-20s %10s %10s  %-5s %7s %6s %6s" channel "cut (um)" "span (um)" layer tracks nets use]
foreach entry $channels {
    lassign $entry name direction at from to
    set total_tracks 0
    set total_nets 0
    dict for {layer usage} [cut_usage $direction $at $from $to] {
        lassign $usage tracks used
        incr total_tracks $tracks
        incr total_nets $used
        puts $channel [format "%-20s %10.1f %10.1f  %-5s %7d %6d %5.1f%%" $name [expr {$at / double($dbu)}] \
            [expr {($to - $from) / double($dbu)}] $layer $tracks $used [expr {$tracks ? 100.0 * $used / $tracks : 0}]]
    }
    puts $channel [format "%-20s %10s %10s  %-5s %7d %6d %5.1f%%" $name "" "" all $total_tracks $total_nets \
        [expr {$total_tracks ? 100.0 * $total_nets / $total_tracks : 0}]]
}
close $channel
