source $::env(FLOW_DIR)/load.tcl
if {[file extension $::env(DATABASE)] eq ".def"} {
    read_def $::env(DATABASE)
} else {
    read_db $::env(DATABASE)
}

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller] && ![regexp {^(DECAP|TAPCELL|FILLER)} [$master getName]]
            && ![string match spare_* [$inst getName]]} {
        lappend cells $inst
    }
}

# two cells in five turned SLVT
set turned 0
foreach inst $cells {
    if {[llength $cells] * 2 / 5 <= $turned} break
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base]} continue
    set faster [$db findMaster ${base}_ASAP7_75t_SL]
    if {$faster ne "NULL" && [$inst swapMaster $faster]} {
        incr turned
    }
}

# one flop taken off its chain: its SI now loops to its own QN
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect [[$inst findITerm QN] getNet]
        break
    }
}

# a partition loses one cell in ten, which takes it below its utilization
if {$::env(LEVEL) ne "uelzen_bin"} {
    set removed 0
    foreach inst $cells {
        if {$removed % 10 == 0 && ![[$inst getMaster] isSequential]} {
            odb::dbInst_destroy $inst
        }
        incr removed
    }
}

# A speed grade loses every spare group whose tie cell lies in the south half
# of the core. The spares and their tie nets carry dont_touch, which would
# refuse the edit, so it is cleared first.
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    set core [$block getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set south {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_g(\d+)_tielo$} [$inst getName] -> group] && [[$inst getBBox] yCenter] < $middle} {
            lappend south $group
        }
    }
    foreach net [$block getNets] {
        if {[regexp {^spare_g(\d+)_} [$net getName] -> group] && $group in $south} {
            $net setDoNotTouch 0
        }
    }
    set spares_removed 0
    foreach inst [$block getInsts] {
        if {[regexp {^spare_g(\d+)_} [$inst getName] -> group] && $group in $south} {
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
            incr spares_removed
        }
    }
    foreach group $south {
        set net [$block findNet spare_g${group}_tie]
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
    puts "break: $spares_removed spares of [llength $south] groups in the south half removed"
}

# at the top, a buffer and a signal wire in the keep-out
if {$::env(LEVEL) eq "uelzen_bin"} {
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box dx] > 20000} {
            set keepout $box
        }
    }
    set center_x [expr {([$keepout xMin] + [$keepout xMax]) / 2}]
    set center_y [expr {([$keepout yMin] + [$keepout yMax]) / 2}]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] keepout_buffer]
    $buffer setLocation $center_x $center_y
    $buffer setPlacementStatus PLACED

    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} {
            break
        }
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [$tech findLayer M4] ROUTED
    $encoder addPoint [expr {[$keepout xMin] - 2000}] $center_y
    $encoder addPoint [expr {[$keepout xMax] + 2000}] $center_y
    $encoder end
    puts "break: [$net getName] routed across the keep-out"
}

# an outline grown by 10 um to the east
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 10 * [$tech getDbUnitsPerMicron]}] [$die yMax]]

puts "break: $turned cells turned SLVT"
write_def $::env(BROKEN)
