source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/clock_root.tcl
read_db $build_dir/7_global_place.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# obstacles: blocks and macros with their halo, and placement blockages
set obstacles {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [dbu $spare_macro_clearance]
    lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# A place is free when it lies outside every obstacle, keeps its distance from
# them, and some square of side spare_min_gap that holds it is clear of them.
# Plain channels and their crossings are narrower than that square, so no
# group stands in one.
proc clear_box {box} {
    lassign $box x0 y0 x1 y1
    lassign $::core_box cx0 cy0 cx1 cy1
    if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
        return 0
    }
    foreach obstacle $::obstacles {
        lassign $obstacle ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            return 0
        }
    }
    return 1
}

proc free_place {x y} {
    set margin [dbu $::spare_edge_clearance]
    if {![clear_box [list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]]]} {
        return 0
    }
    set side [dbu $::spare_min_gap]
    foreach fx {0.1 0.5 0.9} {
        foreach fy {0.1 0.5 0.9} {
            set x0 [expr {$x - round($fx * $side)}]
            set y0 [expr {$y - round($fy * $side)}]
            if {[clear_box [list $x0 $y0 [expr {$x0 + $side}] [expr {$y0 + $side}]]]} {
                return 1
            }
        }
    }
    return 0
}

# cell area placed in each square micron, from the global placement
lassign $core_box cx0 cy0 cx1 cy1
set bin [dbu 1.0]
set density {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set key [expr {([$box xCenter] - $cx0) / $bin}],[expr {([$box yCenter] - $cy0) / $bin}]
    dict incr density $key [expr {[$master getWidth] * [$master getHeight]}]
}

proc window_area {x y} {
    set total 0
    set bx [expr {($x - $::cx0) / $::bin}]
    set by [expr {($y - $::cy0) / $::bin}]
    for {set i -3} {$i <= 3} {incr i} {
        for {set j -2} {$j <= 2} {incr j} {
            if {[dict exists $::density [expr {$bx + $i}],[expr {$by + $j}]]} {
                incr total [dict get $::density [expr {$bx + $i}],[expr {$by + $j}]]
            }
        }
    }
    return [expr {$total / double($::dbu * $::dbu)}]
}

# One group stands in each square of the grid that holds a free place, where
# the global placement left the least cell area around it, so that the group
# displaces little logic. A small pull towards the square's centre keeps the
# groups spread. Plain channels never hold a free place.
set pitch [dbu $spare_pitch]
set centres {}
for {set y0 $cy0} {$y0 < $cy1} {incr y0 $pitch} {
    for {set x0 $cx0} {$x0 < $cx1} {incr x0 $pitch} {
        set middle_x [expr {$x0 + $pitch / 2}]
        set middle_y [expr {$y0 + $pitch / 2}]
        set candidates {}
        for {set y [expr {$y0 + $bin / 2}]} {$y < min($y0 + $pitch, $cy1)} {incr y $bin} {
            for {set x [expr {$x0 + $bin / 2}]} {$x < min($x0 + $pitch, $cx1)} {incr x $bin} {
                if {![free_place $x $y]} continue
                set pull [expr {0.1 * hypot($x - $middle_x, $y - $middle_y) / $dbu}]
                lappend candidates [list [expr {[window_area $x $y] + $pull}] $x $y]
            }
        }
        foreach candidate [lsort -real -index 0 $candidates] {
            lassign $candidate score x y
            set crowded 0
            foreach centre $centres {
                if {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y) < $pitch / 2} {
                    set crowded 1
                }
            }
            if {!$crowded} {
                lappend centres [list $x $y]
                break
            }
        }
    }
}
if {[llength $centres] == 0} {
    error "no free place for a spare group"
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

# A spare flop takes the clock of the nearest working flop, so that a group
# beside the APB block holds pclk flops.
proc nearest_flop {x y} {
    set best {}
    set best_distance {}
    foreach inst $::flops {
        lassign [$inst getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq {} || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

set scan_enable [[$block findBTerm scan_en] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc new_cell {name master_name x y} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Each group's flops take the clock of the nearest working flop. A clock that
# the settings give a minimum of spare flops gets the groups nearest the middle
# of its registers, since the APB block's flops are few and close together.
set group_clocks {}
foreach centre $centres {
    lappend group_clocks [clock_root_net [nearest_flop {*}$centre]]
}
if {[info exists spare_clock_minimum]} {
    dict for {clock_name minimum} $spare_clock_minimum {
        set clock_net [$block findNet $clock_name]
        set members [lsearch -all -inline -exact $group_clocks $clock_net]
        if {[llength $members] >= $minimum} continue
        set xs {}
        set ys {}
        foreach inst $flops {
            if {[clock_root_net $inst] ne $clock_net} continue
            lassign [$inst getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set middle_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set middle_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set order {}
        for {set index 0} {$index < [llength $centres]} {incr index} {
            lassign [lindex $centres $index] x y
            lappend order [list [expr {hypot($x - $middle_x, $y - $middle_y)}] $index]
        }
        foreach entry [lrange [lsort -real -index 0 $order] 0 [expr {$minimum - 1}]] {
            lset group_clocks [lindex $entry 1] $clock_net
        }
    }
}

# each group: its tie cell, then the mix in two rows
set group_index 0
set counts {}
foreach centre $centres {
    lassign $centre gx gy
    set tag [format "spare_g%02d" $group_index]
    set row_y [expr {$cy0 + (($gy - $cy0) / $row_height) * $row_height}]
    set x [expr {$gx - [dbu $spare_group_width] / 2}]
    set x [expr {$cx0 + (($x - $cx0) / $site_width) * $site_width}]
    set start_x $x
    set tie [new_cell ${tag}_tielo $spare_tie $x $row_y]
    set tie_net [odb::dbNet_create $block ${tag}_tie]
    [$tie findITerm L] connect $tie_net
    $tie setDoNotTouch 1
    set x [expr {$x + [[$tie getMaster] getWidth]}]
    set row 0
    foreach {kind master_name count} $spare_mix {
        for {set index 0} {$index < $count} {incr index} {
            set width [[$db findMaster $master_name] getWidth]
            if {$row == 0 && $x + $width > $start_x + [dbu $spare_group_width]} {
                set row 1
                set x $start_x
            }
            set inst [new_cell ${tag}_${kind}_$index $master_name $x [expr {$row_y + $row * $row_height}]]
            set x [expr {$x + $width}]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
                $iterm connect $tie_net
            }
            if {$kind eq "flop"} {
                set clock [lindex $group_clocks $group_index]
                [$inst findITerm CLK] connect $clock
                [$inst findITerm SE] connect $scan_enable
                set loop [odb::dbNet_create $block ${tag}_${kind}_${index}_q]
                [$inst findITerm QN] connect $loop
                [$inst findITerm SI] connect $loop
            } else {
                $inst setDoNotTouch 1
            }
            dict incr counts $kind
        }
    }
    $tie_net setDoNotTouch 1
    puts [format "spares: group %s at %.1f %.1f um, flops on %s" $tag [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}] [$clock getName]]
    incr group_index
}
global_connect

dict for {kind count} $counts {
    puts "spares: $count $kind"
}
puts "spares: $group_index groups"

# reach: the farthest that a placed logic cell lies from the nearest group,
# repeaters and taps aside
set reach 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]] || [regexp {^(TAP|BUF|HB)} [$master getName]]} continue
    lassign [$inst getLocation] x y
    set nearest {}
    foreach centre $centres {
        set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
        if {$nearest eq {} || $distance < $nearest} {
            set nearest $distance
        }
    }
    set reach [expr {max($reach, $nearest)}]
}
puts [format "spares: reach %.1f um" [expr {$reach / double($dbu)}]]

write_db $build_dir/7_spares.odb
