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
foreach strap $grid_straps {
    add_pdn_stripe -grid core -layer [dict get $strap layer] -width [dict get $strap width] \
        -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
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

# Bumps stand on every other M9 strap of their net, one a bump pitch along it, each a
# pin over a bump length of the strap. The rows of VSS bumps lie half a pitch above those of VDD.
if {$bump_pitch ne {}} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set top_metal [[ord::get_db_tech] findLayer M9]
    set first_row [expr {round($bump_pitch / 2.0 * $dbu)}]
    foreach net_name {VDD VSS} sig_type {POWER GROUND} {
        set net [$block findNet $net_name]
        set bterm [odb::dbBTerm_create $net $net_name]
        $bterm setSigType $sig_type
        $bterm setIoType INOUT
        set straps {}
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire getTechLayer] eq $top_metal && ![$wire isVia]} {
                    lappend straps [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
                }
            }
        }
        set straps [lsort -integer -index 0 $straps]
        set half_length [expr {round($bump_length / 2.0 * $dbu)}]
        set pins 0
        foreach {strap -} $straps {
            lassign $strap x0 x1 y0 y1
            for {set y $first_row} {$y + $half_length <= $y1} {incr y [expr {round($bump_pitch * $dbu)}]} {
                if {$y - $half_length < $y0} continue
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin $top_metal $x0 [expr {$y - $half_length}] $x1 [expr {$y + $half_length}]
                $pin setPlacementStatus FIRM
                incr pins
            }
        }
        puts "bumps: $pins on $net_name"
        set first_row [expr {$first_row + round($bump_pitch / 2.0 * $dbu)}]
    }
}

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $build_dir/5_pdn.odb
