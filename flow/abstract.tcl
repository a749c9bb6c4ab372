source $::env(FLOW_DIR)/load.tcl
read_db $build_dir/13_finish.odb

# The views are written without port drivers, since the driver on the clock port
# would be counted into every arc.
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef

file mkdir $build_dir/abstract
set corner [lindex $corners 0]
write_timing_model -library_name ${level}_$corner $build_dir/abstract/$level.$corner.lib
report_clock_latency > $build_dir/abstract/$level.$corner.latency.rpt

# one LEF serves every corner
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$level.lef

    # The top mirrors copies of a partition about X, which the written abstract does not allow.
    set channel [open $build_dir/abstract/$level.lef]
    set abstract [read $channel]
    close $channel
    set abstract [string map {"CLASS BLOCK ;" "CLASS BLOCK ;\n  SYMMETRY X Y ;"} $abstract]

    # Supply straps are written as pieces of about 2.7 um, half the strap
    # pitch, because the top's drop analysis draws a block's current at the
    # centre of each supply pin shape. Whole straps put all of a partition's
    # current on the one top strap that crosses their centres.
    set piece 2.7
    set lines {}
    set supply 0
    foreach line [split $abstract \n] {
        if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
            set supply [expr {$pin in {VDD VSS}}]
        } elseif {[regexp {^\s*(END \S+|OBS)\s*$} $line]} {
            set supply 0
        }
        if {$supply && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
                && $x1 - $x0 >= 2 * $piece} {
            set count [expr {round(($x1 - $x0) / $piece)}]
            for {set index 0} {$index < $count} {incr index} {
                set left [format %.3f [expr {$x0 + ($x1 - $x0) * $index / $count}]]
                set right [format %.3f [expr {$index == $count - 1 ? $x1 : $x0 + ($x1 - $x0) * ($index + 1) / $count}]]
                lappend lines "${indent}RECT  $left $y0 $right $y1 ;"
            }
            continue
        }
        lappend lines $line
    }
    set abstract [join $lines \n]

    # The keep-out is left open below M8 in the top's obstructions, so that
    # the chip can place its monitor there; only the grid's M8 and M9 cross it.
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [[ord::get_db_block] getDieArea]
    set width [format %g [expr {[$die dx] / double($dbu)}]]
    set height [format %g [expr {[$die dy] / double($dbu)}]]
    foreach blockage [expr {$blocks eq {} ? {} : [[ord::get_db_block] getBlockages]}] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %g [expr {$value / double($dbu)}]}] kx0 ky0 kx1 ky1
        set lines {}
        set layer {}
        foreach line [split $abstract \n] {
            regexp {^\s*LAYER (\S+) ;} $line -> layer
            if {$layer ni {M8 M9} && [regexp {^(\s*)RECT\s+0 0 (\S+) (\S+) ;$} $line -> indent right top]
                    && $right == $width && $top == $height} {
                lappend lines "${indent}RECT  0 0 $width $ky0 ;" "${indent}RECT  0 $ky1 $width $height ;" \
                    "${indent}RECT  0 $ky0 $kx0 $ky1 ;" "${indent}RECT  $kx1 $ky0 $width $ky1 ;"
                continue
            }
            lappend lines $line
        }
        set abstract [join $lines \n]
    }
    set channel [open $build_dir/abstract/$level.lef w]
    puts -nonewline $channel $abstract
    close $channel
}
