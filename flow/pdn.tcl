source $::env(FLOW_DIR)/load.tcl
read_db $build_dir/4_taps.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc connect_layers {grid connects} {
    foreach connect $connects {
        lassign $connect lower upper cut_pitch
        if {$cut_pitch eq {}} {
            add_pdn_connect -grid $grid -layers [list $lower $upper]
        } else {
            add_pdn_connect -grid $grid -layers [list $lower $upper] -cut_pitch $cut_pitch
        }
    }
}

# cell rails and straps
if {$grid_pin_layer eq {}} {
    define_pdn_grid -name core -voltage_domains CORE
} else {
    define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# A strap with "extend boundary" runs out to the die's edge rather than
# stopping over the core.
foreach strap $grid_straps {
    set extend {}
    if {[dict exists $strap extend] && [dict get $strap extend] eq "boundary"} {
        set extend -extend_to_boundary
    }
    add_pdn_stripe -grid core -layer [dict get $strap layer] -width [dict get $strap width] \
        -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset] {*}$extend
}
connect_layers core $grid_connects

# macros
# The macro grid takes no halo unless the level sets one, so that the core
# straps reach the rails beside each macro.
set halo [expr {[info exists macro_grid_halo] ? $macro_grid_halo : 0}]
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [concat $sram_masters $blocks] -halo $halo
foreach strap $macro_straps {
    add_pdn_stripe -grid macros -layer [dict get $strap layer] -width [dict get $strap width] \
        -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
connect_layers macros $macro_connects

pdngen

# Bumps stand on a grid of bump_pitch for each net, each a pin over a
# bump_length of an M9 strap. Rows of the two nets alternate half a pitch
# apart, so that no two bumps stand side by side, and the rows are centred on
# the length that the straps of both nets share; VDD takes the first row. A
# net's bumps stand on every other one of its straps, counted from the die
# edge that bump_columns_from gives for the net, so that where the straps of a
# net do not fill the grid evenly the short side is the one given.
if {$bump_pitch ne {}} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set top_metal [[ord::get_db_tech] findLayer M9]
    set half_length [expr {round($bump_length / 2.0 * $dbu)}]
    set row_step [expr {round($bump_pitch / 2.0 * $dbu)}]
    set straps {}
    set low {}
    set high {}
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set net_straps {}
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire getTechLayer] eq $top_metal && ![$wire isVia]} {
                    lappend net_straps [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
                    set low [expr {$low eq {} ? [$wire yMin] : max($low, [$wire yMin])}]
                    set high [expr {$high eq {} ? [$wire yMax] : min($high, [$wire yMax])}]
                }
            }
        }
        if {$net_straps eq {}} {
            error "no M9 strap of $net_name to put bumps on"
        }
        set net_straps [lsort -integer -index 0 $net_straps]
        if {[dict get $bump_columns_from $net_name] eq "east"} {
            set net_straps [lreverse $net_straps]
        }
        dict set straps $net_name $net_straps
    }
    # rows of both nets, alternating, centred on the shared length
    set rows [expr {($high - $low - 2 * $half_length) / $row_step + 1}]
    set first_row [expr {($low + $high - ($rows - 1) * $row_step) / 2}]
    foreach net_name {VDD VSS} sig_type {POWER GROUND} parity {0 1} {
        # Straps run out to the die's edge get pins there from the grid
        # builder; the bumps alone feed the grid, so those pins go.
        set net [$block findNet $net_name]
        set bterm [$block findBTerm $net_name]
        if {$bterm eq "NULL"} {
            set bterm [odb::dbBTerm_create $net $net_name]
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        $bterm setSigType $sig_type
        $bterm setIoType INOUT
        set pins 0
        foreach {strap -} [dict get $straps $net_name] {
            lassign $strap x0 x1
            for {set row $parity} {$row < $rows} {incr row 2} {
                set y [expr {$first_row + $row * $row_step}]
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $top_metal $x0 [expr {$y - $half_length}] $x1 [expr {$y + $half_length}]
                $pin setPlacementStatus FIRM
                incr pins
            }
        }
        puts "bumps: $pins on $net_name"
    }
}

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $build_dir/5_pdn.odb
