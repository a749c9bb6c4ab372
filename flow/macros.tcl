source $::env(FLOW_DIR)/load.tcl
read_db $build_dir/2_pins.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Macros stand on a 0.432 um grid in x (sites and M5 tracks) and a 0.192 um grid in y
# (rows aside, M4 and M6 tracks at offset 0.012), measured from the pin side: a copy
# mirrored about X needs its top edge, not its origin, on the grid plus 0.024.
proc snap {value grid direction} {
    set steps [expr {$value / $grid}]
    switch $direction {
        up {set steps [expr {ceil($steps - 1e-6)}]}
        down {set steps [expr {floor($steps + 1e-6)}]}
        default {set steps [expr {round($steps)}]}
    }
    return [expr {$steps * $grid}]
}

proc macro_index {inst} {
    if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
        error "no index in macro name [$inst getName]"
    }
    return [scan $index %d]
}

set names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend names [$inst getName]
    }
}
set unplaced [lmap name [lsort -dictionary $names] {$block findInst $name}]

set column_right {}
foreach column $macro_columns {
    set master [dict get $column master]
    set chosen {}
    foreach inst $unplaced {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[dict exists $column pattern] && ![string match [dict get $column pattern] [$inst getName]]} continue
        if {[dict exists $column index] && [macro_index $inst] ni [dict get $column index]} continue
        lappend chosen $inst
    }
    if {[dict exists $column index]} {
        set by_index {}
        foreach inst $chosen {
            dict set by_index [macro_index $inst] $inst
        }
        set chosen [lmap index [lsort -integer [dict keys $by_index]] {dict get $by_index $index}]
    }
    if {[dict exists $column count]} {
        set chosen [lrange $chosen 0 [dict get $column count]-1]
    }
    if {$chosen eq {} || ([dict exists $column count] && [llength $chosen] != [dict get $column count])} {
        error "macro column of $master finds [llength $chosen] instances"
    }
    set remaining {}
    foreach inst $unplaced {
        if {$inst ni $chosen} {
            lappend remaining $inst
        }
    }
    set unplaced $remaining

    set width [expr {[[[lindex $chosen 0] getMaster] getWidth] / double($dbu)}]
    set height [expr {[[[lindex $chosen 0] getMaster] getHeight] / double($dbu)}]
    set gap [expr {[dict exists $column gap] ? [dict get $column gap] : $macro_gap}]
    set stack [expr {[llength $chosen] * $height + ([llength $chosen] - 1) * $gap}]

    set x [dict get $column x]
    switch [lindex $x 0] {
        west {set x [snap $core_left 0.432 up]}
        east {
            set space [expr {[llength $x] > 1 ? [lindex $x 1] : 0.0}]
            set x [snap [expr {$core_right - $space - $width}] 0.432 down]
        }
        after {
            lassign $x - previous space
            set x [snap [expr {[lindex $column_right $previous] + $space}] 0.432 down]
        }
    }
    if {[dict exists $column shift]} {
        set x [expr {$x + [dict get $column shift]}]
    }
    lappend column_right [expr {$x + $width}]

    set from [expr {[dict exists $column from] ? [dict get $column from] : "north"}]
    switch $from {
        north {set top $core_top}
        south {set top [expr {$core_bottom + $stack}]}
        center {
            set middle [expr {[dict exists $column y_center] ? [dict get $column y_center] : ($core_top + $core_bottom) / 2.0}]
            set top [expr {$middle + $stack / 2.0}]
        }
    }

    set orients [dict get $column orient]
    set direction [dict get {north down south up center nearest} $from]
    foreach inst $chosen orient $orients {
        if {$inst eq {}} break
        if {$orient eq {}} {
            set orient [lindex $orients end]
        }
        set y [expr {$top - $height}]
        if {$orient in {MX R180}} {
            set y [expr {[snap [expr {$y + $height - 0.024}] 0.192 $direction] + 0.024 - $height}]
        } else {
            set y [snap $y 0.192 $direction]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        puts [format "macro: %-40s %-20s %8.3f %8.3f %s" [$inst getName] $master $x $y $orient]
        set top [expr {$y - $gap}]
    }
}

if {$unplaced ne {}} {
    error "macros in no column: [lmap inst $unplaced {$inst getName}]"
}

write_db $build_dir/3_macros.odb
