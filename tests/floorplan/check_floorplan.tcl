source $::env(FLOW_DIR)/load.tcl
set limits_file signoff/$level.limits.toml

# targets of the plan: utilization in percent, pin sides with the band corner of
# each side, and by speed grade the least number of spare groups, their reach in
# um and the mix of one group
set targets {
    bin_slice {
        utilization 52
        chains 4
        sides {
            {ports {upd_*} edge left near bottom}
            {ports {evict_* list_*} edge right near bottom}
            {ports {clk rst_n ctl_* sts_* scan_*} edge bottom near ends}
        }
        spares {
            1200 {groups 20 reach 24.0 mix {inv 2 buf 2 hold 2 nand2 2 nor2 2 aoi21 1 oai21 1 xor2 1 flop 1 tiehi 1}}
        }
    }
    front_end {
        utilization 54
        chains 4
        sides {
            {ports {prim_*} edge left near any}
            {ports {upd*} edge right near any}
        }
        spares {
            1200 {groups 3 reach 25.0 mix {inv 2 buf 1 hold 1 nand2 1 nor2 1 aoi21 1 oai21 1 xor2 1 flop 1 tiehi 1}}
        }
    }
    uelzen_bin {
        chains 25
        sides {
            {ports {prim_*} edge left near any}
            {ports {axi_*} edge right near any}
            {ports {apb_* irq clk} edge bottom near any}
            {ports {pclk presetn rst_n test_mode scan_*} edge bottom near any}
        }
        spares {
            1200 {groups 50 reach 30.0 mix {inv 2 buf 2 hold 2 nand2 2 nor2 2 aoi21 1 oai21 1 xor2 1 flop 1 tiehi 1}}
        }
    }
}
set target [dict get $targets $level]
set failures 0

proc result {state name text} {
    puts [format "%-4s %-22s %s" $state $name $text]
    if {$state eq "FAIL"} {
        incr ::failures
    }
}

proc check {name condition text} {
    result [expr {$condition ? "PASS" : "FAIL"}] $name $text
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {object} {
    if {[catch {$object getBBox} box]} {
        set box $object
    }
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Every get_ command of the constraints that finds nothing is counted as a constraint on nothing.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command checked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [checked_COMMAND {*}$args]
        if {$found eq {}} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
# the final view may come as DEF
if {[file extension $::env(DATABASE)] eq ".def"} {
    read_def $::env(DATABASE)
} else {
    read_db $::env(DATABASE)
}
read_sdc $::env(SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename checked_$command $command
}
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1

# outline against the specification's goal and the project's own, the lower of the two
set limits [read [set channel [open $limits_file]]][close $channel]
set config [read [set channel [open signoff/$level.toml]]][close $channel]
set die_area [expr {[microns [expr {$die_x1 - $die_x0}]] * [microns [expr {$die_y1 - $die_y0}]]}]
set area_goals {}
foreach text [list $limits $config] {
    foreach {- area_max} [regexp -all -inline {\[\[goal\]\]\s*figure\s*=\s*"die_area_um2"\s*max\s*=\s*([0-9.]+)} $text] {
        lappend area_goals $area_max
    }
}
if {[regexp {\[\[goal\]\]\s*figure\s*=\s*"die_area_um2"} $limits]} {
    set area_max [tcl::mathfunc::min {*}$area_goals]
    check outline_area [expr {$die_area <= $area_max}] [format "die %.1f um2, at most %s" $die_area $area_max]
} else {
    result FAIL outline_area "no die_area_um2 goal in $limits_file"
}

# constraints
check constraints_matched [expr {[llength $unmatched] == 0}] \
    "[llength $unmatched] constraint objects match nothing [lrange $unmatched 0 4]"
# check_setup lists every endpoint that no clock reaches. Such an endpoint
# still counts as constrained where a path delay exception gives it a
# required time, as the raw resets' set_max_delay does: it is open only when
# no timed path ends on it. A line that names no pin or port is never taken
# as timed.
with_output_to_variable listed {check_setup -verbose -unconstrained_endpoints}
set open_ends {}
set bounded 0
foreach line [split [string trim $listed] \n] {
    set name [string trim $line]
    if {$name eq {} || [regexp {^Warning: There (are|is) \d+ unconstrained endpoints?\.$} $name]} continue
    set endpoint [sta::find_pin $name]
    if {$endpoint eq "NULL"} {
        set endpoint [checked_get_ports -quiet $name]
    }
    if {$endpoint eq {} || $endpoint eq "NULL"} {
        lappend open_ends "$name (not found)"
    } elseif {[llength [find_timing_paths -to $endpoint -path_delay max]] == 0} {
        lappend open_ends $name
    } else {
        incr bounded
    }
}
check endpoints_timed [expr {$open_ends eq {}}] [expr {$open_ends eq {} \
    ? "every endpoint is constrained, $bounded by a path delay alone" \
    : "[llength $open_ends] unconstrained endpoints: [lrange $open_ends 0 5]"}]

# routing layers against the locked limits
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> supply_layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
check signal_layers [expr {[lindex [split $signal_layers -] end] eq $top_layer && [lindex [split $clock_layers -] end] eq $top_layer}] \
    "signals $signal_layers and clocks $clock_layers against $top_layer"
set high_pins {}
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend supply_pin_layers [$layer getName]
            } elseif {[$layer getRoutingLevel] > $top_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
check signal_pin_layers [expr {$high_pins eq {}}] "[llength $high_pins] signal pins above $top_layer"
set supply_pin_layers [lsort -unique $supply_pin_layers]
check supply_pin_layers [expr {$supply_pin_layers eq $supply_layer}] "supply pins on $supply_pin_layers, wanted $supply_layer"
set high_supply {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $supply_level} {
                lappend high_supply [[$wire getTechLayer] getName]
            }
        }
    }
}
check supply_layers [expr {$high_supply eq {}}] "grid shapes above $supply_layer: [lsort -unique $high_supply]"

# supplies
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [dict get {POWER VDD GROUND VSS} [$iterm getSigType]]} {
            incr loose
        }
    }
}
check supply_pins_connected [expr {$loose == 0}] "$loose cell supply pins off VDD and VSS"
foreach net {VDD VSS} {
    check grid_$net [expr {![catch {check_power_grid -net $net}]}] "check_power_grid on $net"
}

# placement and macros
check placement_legal [expr {![catch {check_placement}]}] "check_placement"
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set master [$inst getMaster]
    set name [$inst getName]
    set orient [$inst getOrient]
    set box [box_of $inst]
    set legal [dict create R0 1 MX [$master getSymmetryX] MY [$master getSymmetryY] \
        R180 [expr {[$master getSymmetryX] && [$master getSymmetryY]}]]
    check macro_orientation [expr {[dict exists $legal $orient] && [dict get $legal $orient]}] "$name $orient"
    check macro_fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name [$inst getPlacementStatus]"
    lassign $box x0 y0 x1 y1
    lassign $core cx0 cy0 cx1 cy1
    check macro_in_core [expr {$x0 >= $cx0 && $y0 >= $cy0 && $x1 <= $cx1 && $y1 <= $cy1}] "$name"
    foreach other $macros {
        if {$other ne $inst && [string compare $name [$other getName]] < 0 && [overlaps $box [box_of $other]]} {
            result FAIL macro_overlap "$name and [$other getName]"
        }
    }

    # signal pins on the parent's tracks
    set off_track 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        set grid [$block findTrackGrid $layer]
        lassign [box_of $iterm] px0 py0 px1 py1
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set center [expr {($py0 + $py1) / 2}]
            set patterns [lmap i [lsearch -all [lrepeat [$grid getNumGridPatternsY] 0] 0] {$grid getGridPatternY $i}]
        } else {
            set center [expr {($px0 + $px1) / 2}]
            set patterns [lmap i [lsearch -all [lrepeat [$grid getNumGridPatternsX] 0] 0] {$grid getGridPatternX $i}]
        }
        set on_track 0
        foreach pattern $patterns {
            lassign $pattern origin count step
            if {($center - $origin) % $step == 0} {
                set on_track 1
            }
        }
        if {!$on_track} {
            incr off_track
        }
    }
    check macro_pins_on_tracks [expr {$off_track == 0}] "$name: $off_track pin shapes off the tracks"
}

# SRAM pins face the logic, with room for hold buffers in front of them
foreach inst $macros {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    lassign [box_of $inst] x0 y0 x1 y1
    set facing_east [expr {[$inst getOrient] in {MY R180}}]
    set front [expr {$facing_east ? [lindex $core 2] - $x1 : $x0 - [lindex $core 0]}]
    foreach other $macros {
        lassign [box_of $other] ox0 oy0 ox1 oy1
        if {$other eq $inst || $oy1 <= $y0 || $oy0 >= $y1} continue
        if {$facing_east && $ox0 >= $x1} {
            set front [expr {min($front, $ox0 - $x1)}]
        } elseif {!$facing_east && $ox1 <= $x0} {
            set front [expr {min($front, $x0 - $ox1)}]
        }
    }
    check sram_pin_room [expr {[microns $front] >= 5.0}] [format "%s faces %.1f um of rows" [$inst getName] [microns $front]]
}

# pin sides
foreach side [dict get $target sides] {
    set edge [dict get $side edge]
    set near [dict get $side near]
    set wrong {}
    set far {}
    foreach port [get_ports [dict get $side ports]] {
        set bterm [$block findBTerm [get_name $port]]
        foreach bpin [$bterm getBPins] {
            lassign [box_of $bpin] x0 y0 x1 y1
            set on_edge [dict get [list left [expr {$x0 == $die_x0}] right [expr {$x1 == $die_x1}] \
                bottom [expr {$y0 == $die_y0}] top [expr {$y1 == $die_y1}]] $edge]
            if {!$on_edge} {
                lappend wrong [$bterm getName]
            }
            set along [expr {$edge in {left right} ? ($y0 - $die_y0) / double($die_y1 - $die_y0) : ($x0 - $die_x0) / double($die_x1 - $die_x0)}]
            switch $near {
                bottom {set close [expr {$along <= 0.5}]}
                ends {set close [expr {$along <= 1.0 / 3 || $along >= 2.0 / 3}]}
                any {set close 1}
            }
            if {!$close} {
                lappend far [$bterm getName]
            }
        }
    }
    check pin_side [expr {$wrong eq {}}] "[dict get $side ports] on the $edge edge ([llength $wrong] elsewhere)"
    check pin_corner [expr {$far eq {}}] "[dict get $side ports] near $near ([llength $far] farther)"
}

# utilization: cells and taps over the core less macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
lassign $core cx0 cy0 cx1 cy1
set core_area [expr {[microns [expr {$cx1 - $cx0}]] * [microns [expr {$cy1 - $cy0}]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
if {[dict exists $target utilization]} {
    set goal [dict get $target utilization]
    check utilization_setting [expr {$utilization_target == $goal}] "flow aims at $utilization_target%, target $goal%"
    if {$::env(STAGE) eq "final"} {
        set low [expr {$goal - 1}]
    } else {
        set low [expr {$goal - $utilization_growth - 1}]
    }
    set high [expr {$goal + 1}]
    check utilization [expr {$utilization >= $low && $utilization <= $high}] \
        [format "%.1f%% at the %s stage, allowed %.0f to %.0f%%" $utilization $::env(STAGE) $low $high]
} else {
    result INFO utilization [format "%.1f%%" $utilization]
}

# SLVT share of the cells, taps, fill and decap left out
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [regexp {^(DECAP|TAPCELL|FILLER)} [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
check slvt_share [expr {$cells > 0 && $slvt_share <= 35.0}] [format "%d of %d cells SLVT (%.1f%%), allowed 35%%" $slvt $cells $slvt_share]

# scan

# the driver of a net behind buffers and inverters, and how often it was inverted
proc source_of {net} {
    set inversions 0
    while {$net ne "NULL" && [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getIoType}] INPUT] < 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
            return [list $driver $inversions]
        }
        if {[regexp {^(INV|CKINV)} [$master getName]]} {
            incr inversions
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [list $net $inversions]
}

set plain {}
set off_enable 0
set looped 0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set name [$master getName]
    if {[string match ICG* $name]} continue
    if {![string match SDF* $name]} {
        lappend plain [$inst getName]
        continue
    }
    incr flops
    lassign [source_of [[$inst findITerm SE] getNet]] enable inversions
    if {[catch {$enable getName} enable_name] || $enable_name ne "scan_en" || $inversions % 2} {
        incr off_enable
    }
    lassign [source_of [[$inst findITerm SI] getNet]] scan_source
    if {$scan_source eq [$inst findITerm QN]} {
        incr looped
    }
}
check scan_flops [expr {$plain eq {}}] "[llength $plain] flops without scan [lrange $plain 0 4]"
check scan_enable [expr {$off_enable == 0}] "$off_enable scan flops not enabled from scan_en"
set chains [llength [get_ports scan_in*]]
check scan_ports [expr {$chains == [dict get $target chains] && [llength [get_ports scan_out*]] == $chains}] \
    "$chains chains at the ports, planned [dict get $target chains]"
if {$looped == $flops} {
    if {$::env(STAGE) eq "final"} {
        result FAIL scan_chains "not stitched: every SI loops to its own QN"
    } else {
        result SKIP scan_chains "not stitched at this stage: every SI loops to its own QN"
    }
} else {
    # Each chain is walked back from its scan_out to its own scan_in. A partition
    # copy at the top is crossed from its scan_out pin to its scan_in pin of the
    # same index, since the partition checks its own chains.
    set on_chain {}
    set broken {}
    set lengths {}
    foreach port [lsort -dictionary [lmap port [get_ports scan_out*] {get_name $port}]] {
        regexp {\[(\d+)\]} $port -> index
        lassign [source_of [[$block findBTerm $port] getNet]] source
        set length 0
        set fault {}
        while {$fault eq {}} {
            if {[catch {$source getInst} inst]} {
                set start [lsearch -inline -all -exact [lmap bterm [$source getBTerms] {
                    expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : ""}}] "scan_in\[$index\]"]
                if {$start eq {}} {
                    set fault "$port does not start at scan_in\[$index\]"
                }
                break
            }
            set master [$inst getMaster]
            set pin [[$source getMTerm] getName]
            if {[$master isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin -> inner]} {
                set next [$inst findITerm "scan_in\[$inner\]"]
            } elseif {[string match SDF* [$master getName]] && $pin eq "QN"} {
                if {[dict exists $on_chain [$inst getName]]} {
                    set fault "$port meets [$inst getName] a second time"
                    break
                }
                dict set on_chain [$inst getName] $port
                incr length
                set next [$inst findITerm SI]
            } elseif {[regexp {^DLL} [$master getName]] && $pin eq "Q"} {
                set next [$inst findITerm D]
            } else {
                set fault "$port passes through [$inst getName]/$pin"
                break
            }
            lassign [source_of [$next getNet]] source
        }
        if {$fault ne {}} {
            lappend broken $fault
        }
        lappend lengths $length
    }
    set missed [expr {$flops - [dict size $on_chain]}]
    check scan_chains [expr {$broken eq {} && $missed == 0}] \
        "[dict size $on_chain] of $flops scan flops on chains of [lsort -integer -unique $lengths] flops, $missed off every chain [lrange $broken 0 2]"
}

# whether a routed wire puts a segment or via inside a box on M1 to M7
proc wire_crosses {wire box} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    while {[set opcode [$decoder next]] != 12} {
        switch $opcode {
            0 - 1 - 2 - 3 {
                set last {}
            }
            4 - 5 {
                set point [$decoder getPoint]
                set layer [$decoder getLayer]
                set half [expr {[$layer getWidth] / 2}]
                if {$last ne {} && [lindex $last 2] eq $layer} {
                    lassign $last x0 y0
                    lassign $point x1 y1
                    set segment [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
                        [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
                } else {
                    lassign $point x y
                    set segment [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
                }
                if {[$layer getRoutingLevel] <= 7 && [overlaps $segment $box]} {
                    return 1
                }
                set last [list {*}$point $layer]
            }
            6 - 7 {
                if {$last ne {}} {
                    lassign $last x y
                    if {[overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $box]} {
                        return 1
                    }
                    set last [list $x $y [$decoder getLayer]]
                }
            }
        }
    }
    return 0
}

# top: partitions, channels, keep-out
if {$level eq "uelzen_bin"} {
    set slices {}
    foreach inst $macros {
        set master [[$inst getMaster] getName]
        if {$master eq "front_end"} {
            set front_end [box_of $inst]
        } elseif {[regexp {(\d+)\D*$} [$inst getName] -> index]} {
            dict set slices $index [list [box_of $inst] [$inst getOrient]]
        }
    }
    foreach index {0 1 2 3} orient {R0 MY MX R180} {
        check slice_orientation [expr {[lindex [dict get $slices $index] 1] eq $orient}] \
            "slice $index [lindex [dict get $slices $index] 1], planned $orient"
    }
    lassign [lindex [dict get $slices 0] 0] s0x0 s0y0 s0x1 s0y1
    lassign [lindex [dict get $slices 1] 0] s1x0 s1y0 s1x1 s1y1
    lassign [lindex [dict get $slices 2] 0] s2x0 s2y0 s2x1 s2y1
    lassign [lindex [dict get $slices 3] 0] s3x0 s3y0 s3x1 s3y1
    lassign $front_end fx0 fy0 fx1 fy1
    check slice_columns [expr {$s0x0 == $s2x0 && $s1x0 == $s3x0 && $s0y0 > $s2y1 && $s1y0 > $s3y1 && $fx1 < $s0x0 && $s0x1 < $s1x0}] \
        "front end west, slices 0 over 2 and 1 over 3 in two columns"
    foreach {name width} [list \
        west_channel [expr {$s0x0 - $fx1}] \
        west_band [expr {$s0y0 - $s2y1}] \
        east_channel [expr {$die_x1 - $s1x1}] \
        north_margin [expr {$die_y1 - max($s0y1, $s1y1)}] \
        south_margin [expr {min($s2y0, $s3y0) - $die_y0}]] {
        check channel_width [expr {[microns $width] <= 12.0}] [format "%s %.2f um" $name [microns $width]]
    }
    set aspect [expr {double($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
    check die_aspect [expr {abs($aspect - 1.25) <= 0.0125}] [format "%.3f against 5:4" $aspect]

    set arm_center [expr {($s0x1 + $s1x0) / 2.0}]
    set keepout_center_y [expr {$die_y1 - ($die_y1 - $die_y0) / 3.0}]
    set half [expr {15.0 * $dbu}]
    set keepout {}
    foreach blockage [$block getBlockages] {
        lassign [box_of $blockage] bx0 by0 bx1 by1
        if {![$blockage isSoft] && abs(($bx0 + $bx1) / 2.0 - $arm_center) <= 0.5 * $dbu
                && abs(($by0 + $by1) / 2.0 - $keepout_center_y) <= 0.5 * $dbu
                && abs(($bx1 - $bx0) - 2 * $half) <= 0.01 * $dbu && abs(($by1 - $by0) - 2 * $half) <= 0.01 * $dbu} {
            set keepout [box_of $blockage]
        }
    }
    check keepout_blockage [expr {$keepout ne {}}] "30 x 30 um placement blockage on the arm's center line, a third below the north edge"
    if {$keepout eq {}} {
        set keepout [list [expr {$arm_center - $half}] [expr {$keepout_center_y - $half}] \
            [expr {$arm_center + $half}] [expr {$keepout_center_y + $half}]]
    }
    set blocked {}
    foreach obstruction [$block getObstructions] {
        lassign [box_of $obstruction] ox0 oy0 ox1 oy1
        lassign $keepout kx0 ky0 kx1 ky1
        if {$ox0 <= $kx0 + 0.5 * $dbu && $oy0 <= $ky0 + 0.5 * $dbu && $ox1 >= $kx1 - 0.5 * $dbu && $oy1 >= $ky1 - 0.5 * $dbu} {
            lappend blocked [[[$obstruction getBBox] getTechLayer] getName]
        }
    }
    set missing {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        if {$layer ni $blocked} {
            lappend missing $layer
        }
    }
    check keepout_routing [expr {$missing eq {}}] "routing obstructions over the keep-out, missing on: $missing"
    set inside {}
    foreach inst [$block getInsts] {
        if {[overlaps [box_of $inst] $keepout]} {
            lappend inside [$inst getName]
        }
    }
    check keepout_cells [expr {$inside eq {}}] "[llength $inside] cells in the keep-out [lrange $inside 0 4]"

    # signal wires and vias over the keep-out, on M1 to M7
    set crossing {}
    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        incr routed
        if {![overlaps [box_of [$wire getBBox]] $keepout]} continue
        if {[wire_crosses $wire $keepout]} {
            lappend crossing [$net getName]
        }
    }
    check keepout_wires [expr {$crossing eq {}}] "[llength $crossing] of $routed routed signal nets cross the keep-out [lrange $crossing 0 4]"
    set rows 0
    foreach row [$block getRows] {
        if {[overlaps [box_of $row] $keepout]} {
            incr rows
        }
    }
    check keepout_rows [expr {$rows == 0}] "$rows rows in the keep-out"

    # Largest rectangle of the die that holds no cell, on a 1 um grid, with the
    # keep-out counted as full. Fill, decap and tap cells are not counted.
    set step [expr {$dbu}]
    set columns [expr {int(ceil(double($die_x1 - $die_x0) / $step))}]
    set grid_rows [expr {int(ceil(double($die_y1 - $die_y0) / $step))}]
    set full [dict create]
    set counted 0
    foreach box [concat [list $keepout] [lmap inst [$block getInsts] {
            if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} continue
            box_of $inst}]] {
        incr counted
        lassign $box bx0 by0 bx1 by1
        set c0 [expr {max(0, int(floor(double($bx0 - $die_x0) / $step)))}]
        set c1 [expr {min($columns - 1, int(ceil(double($bx1 - $die_x0) / $step)) - 1)}]
        set r0 [expr {max(0, int(floor(double($by0 - $die_y0) / $step)))}]
        set r1 [expr {min($grid_rows - 1, int(ceil(double($by1 - $die_y0) / $step)) - 1)}]
        for {set r $r0} {$r <= $r1} {incr r} {
            for {set c $c0} {$c <= $c1} {incr c} {
                dict set full $r,$c 1
            }
        }
    }
    # column heights of empty squares, and the largest rectangle under them
    set heights [lrepeat $columns 0]
    set best {0 0 0 0 0}
    for {set r 0} {$r < $grid_rows} {incr r} {
        for {set c 0} {$c < $columns} {incr c} {
            lset heights $c [expr {[dict exists $full $r,$c] ? 0 : [lindex $heights $c] + 1}]
        }
        set stack {}
        for {set c 0} {$c <= $columns} {incr c} {
            set height [expr {$c < $columns ? [lindex $heights $c] : 0}]
            set start $c
            while {$stack ne {} && [lindex $stack end 1] >= $height} {
                lassign [lindex $stack end] left top
                set stack [lrange $stack 0 end-1]
                set area [expr {$top * ($c - $left)}]
                if {$area > [lindex $best 0]} {
                    set best [list $area $left [expr {$r - $top + 1}] $c [expr {$r + 1}]]
                }
                set start $left
            }
            lappend stack [list $start $height]
        }
    }
    lassign $best area c0 r0 c1 r1
    if {$counted < 2 || $area == 0} {
        result FAIL empty_region "no cell or no empty square found ($counted boxes)"
    } else {
        set unit [microns $step]
        result INFO empty_region [format "largest region without a cell, outside the keep-out: %.0f x %.0f um, %.0f um2, from (%.0f, %.0f) to (%.0f, %.0f)" \
            [expr {($c1 - $c0) * $unit}] [expr {($r1 - $r0) * $unit}] [expr {$area * $unit * $unit}] \
            [expr {[microns $die_x0] + $c0 * $unit}] [expr {[microns $die_y0] + $r0 * $unit}] \
            [expr {[microns $die_x0] + $c1 * $unit}] [expr {[microns $die_y0] + $r1 * $unit}]]
    }
}

# spare cells

# the first few names of a list, for a result line
proc first_of {items} {
    return [expr {$items eq {} ? "" : " ([join [lrange $items 0 4] ", "])"}]
}

proc centre_of {object} {
    lassign [box_of $object] x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# whether a net reaches scan inputs alone, through repeaters
proc scan_only {net} {
    set pending [list $net]
    set seen {}
    while {$pending ne {}} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} {
                return 0
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {([string match SDF* [$master getName]] && $pin eq "SI") || ([$master isBlock] && [string match scan_in* $pin])} continue
            if {![regexp {^(BUF|HB|INV)} [$master getName]]} {
                return 0
            }
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend pending $next
            }
        }
    }
    return 1
}

if {![info exists ::env(GRADE)] || $::env(GRADE) eq ""} {
    result SKIP spare_cells "the release's plan has no spare cells, so the spare checks were not run"
} elseif {![dict exists $target spares $::env(GRADE)]} {
    result FAIL spare_cells "no spare figures for grade $::env(GRADE) at $level"
} else {
    set plan [dict get $target spares $::env(GRADE)]
    set mix [dict get $plan mix]
    set families {
        inv {^INVx} buf {^BUFx.*_L$} hold {^BUFx.*_R$} nand2 {^NAND2x} nor2 {^NOR2x} aoi21 {^AOI21x}
        oai21 {^OAI21x} xor2 {^XOR2x} flop {^SDFHx} tiehi {^TIEHIx} tielo {^TIELOx}
    }

    # groups by name: spare_gNN_tielo and spare_gNN_<kind>_<index>
    set ties {}
    set members {}
    set strays {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_g(\d+)_(.+)$} [$inst getName] -> group tail]} continue
        if {$tail eq "tielo"} {
            dict set ties $group $inst
        } elseif {[regexp {^([a-z0-9]+)_\d+$} $tail -> kind]} {
            dict lappend members $group [list $kind $inst]
        } else {
            lappend strays [$inst getName]
        }
    }
    set orphans {}
    foreach group [dict keys $members] {
        if {![dict exists $ties $group]} {
            lappend orphans spare_g$group
        }
    }
    set group_count [dict size $ties]
    check spare_groups [expr {$group_count >= [dict get $plan groups] && $orphans eq {}}] \
        "$group_count groups with a tie cell, at least [dict get $plan groups] planned, [llength $orphans] groups without one[first_of $orphans]"

    # each group against the mix
    set totals {}
    set off_mix {}
    dict for {group tie} $ties {
        set found {}
        if {[dict exists $members $group]} {
            foreach member [dict get $members $group] {
                dict incr found [lindex $member 0]
            }
        }
        foreach {kind count} $mix {
            set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
            dict incr totals $kind $have
            if {$have != $count} {
                lappend off_mix "spare_g$group $kind $have of $count"
            }
        }
        foreach kind [dict keys $found] {
            if {![dict exists $mix $kind]} {
                lappend off_mix "spare_g$group $kind unplanned"
            }
        }
    }
    set summary [join [lmap {kind count} $mix {
        format "%s %d of %d" $kind [expr {[dict exists $totals $kind] ? [dict get $totals $kind] : 0}] [expr {$count * $group_count}]
    }] ", "]
    check spare_kinds [expr {$group_count > 0 && $off_mix eq {} && $strays eq {}}] \
        "$summary, [llength $off_mix] off the mix[first_of $off_mix], [llength $strays] unknown names[first_of $strays]"

    set spares {}
    dict for {group tie} $ties {
        lappend spares [list $group tielo $tie]
    }
    dict for {group group_members} $members {
        foreach member $group_members {
            lappend spares [list $group {*}$member]
        }
    }

    # DEF carries no dont_touch. There the gates are held to the masters of the
    # settings instead, which dont_touch would have kept.
    set from_def [expr {[file extension $::env(DATABASE)] eq ".def"}]
    set planned_masters {}
    if {[info exists spare_mix] && [info exists spare_tie]} {
        dict set planned_masters tielo $spare_tie
        foreach {kind master count} $spare_mix {
            dict set planned_masters $kind $master
        }
    }
    set foreign {}
    set loose {}
    set gates 0
    foreach spare $spares {
        lassign $spare group kind inst
        set master [[$inst getMaster] getName]
        if {![dict exists $families $kind] || ![regexp [dict get $families $kind] $master]} {
            lappend foreign "[$inst getName] $master"
            continue
        }
        if {$kind eq "flop"} continue
        incr gates
        if {$from_def} {
            if {![dict exists $planned_masters $kind] || [dict get $planned_masters $kind] ne $master} {
                lappend loose "[$inst getName] $master"
            }
        } elseif {![$inst isDoNotTouch]} {
            lappend loose [$inst getName]
        }
    }
    set held [expr {$from_def ? "on the settings' masters (DEF carries no dont_touch)" : "with dont_touch"}]
    check spare_masters [expr {$spares ne {} && $foreign eq {} && $loose eq {}}] \
        "[llength $spares] spares, [llength $foreign] outside their kind's family[first_of $foreign], [expr {$gates - [llength $loose]}] of $gates gates $held[first_of $loose]"

    # Inputs on the group's tie net, outputs open. A spare whose output drives
    # something has been taken by an ECO, and a spare flop is used once its
    # output reaches more than the scan chain.
    set used {}
    set tie_faults {}
    set tied 0
    foreach spare $spares {
        lassign $spare group kind inst
        set tie_name spare_g${group}_tie
        if {$kind eq "tielo"} {
            set net [[$inst findITerm L] getNet]
            if {$net eq "NULL" || [$net getName] ne $tie_name} {
                lappend tie_faults "[$inst getName] does not drive $tie_name"
            }
            continue
        }
        if {$kind eq "flop"} {
            set output [[$inst findITerm QN] getNet]
            set taken [expr {$output ne "NULL" && ![scan_only $output]}]
            set inputs [list [$inst findITerm D]]
        } else {
            set taken 0
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set taken 1
                } elseif {[$iterm isInputSignal]} {
                    lappend inputs $iterm
                }
            }
        }
        if {$taken} {
            lappend used [$inst getName]
            continue
        }
        set fault 0
        foreach iterm $inputs {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne $tie_name} {
                lappend tie_faults "[$inst getName]/[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
                set fault 1
            }
        }
        if {!$fault} {
            incr tied
        }
    }
    check spare_ties [expr {$spares ne {} && $tie_faults eq {}}] \
        "$tied spares tied and open, [llength $used] used[first_of $used], [llength $tie_faults] faults[first_of $tie_faults]"

    # halos, placement blockages and, at the top, the plain channels
    set obstacles {}
    lassign $macro_halo halo_x halo_y
    foreach inst $macros {
        lassign [box_of $inst] x0 y0 x1 y1
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set box [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]]
        } else {
            set box [list [expr {$x0 - round($halo_x * $dbu)}] [expr {$y0 - round($halo_y * $dbu)}] \
                [expr {$x1 + round($halo_x * $dbu)}] [expr {$y1 + round($halo_y * $dbu)}]]
        }
        lappend obstacles "halo of [$inst getName]" $box
    }
    foreach blockage [$block getBlockages] {
        lappend obstacles "blockage" [box_of $blockage]
    }
    if {$level eq "uelzen_bin"} {
        lassign $keepout kx0 ky0 kx1 ky1
        lappend obstacles "west channel" [list $fx1 $fy0 $s0x0 $fy1]
        lappend obstacles "east channel" [list $s1x1 $s1y0 $die_x1 $s1y1]
        lappend obstacles "east channel" [list $s3x1 $s3y0 $die_x1 $s3y1]
        lappend obstacles "corridor west of the keep-out" [list $s0x1 $ky0 $kx0 $ky1]
        lappend obstacles "corridor east of the keep-out" [list $kx1 $ky0 $s1x0 $ky1]
    }
    set misplaced {}
    foreach spare $spares {
        set inst [lindex $spare 2]
        foreach {what box} $obstacles {
            if {[overlaps [box_of $inst] $box]} {
                lappend misplaced "[$inst getName] in $what"
                break
            }
        }
    }
    check spare_places [expr {$spares ne {} && $misplaced eq {}}] \
        "[llength $misplaced] of [llength $spares] spares in a halo, blockage or plain channel[first_of $misplaced]"

    # A group stands where its tie cell stands, since the tie cell keeps
    # dont_touch while placement may carry the flop several microns away.
    set places {}
    dict for {group tie} $ties {
        dict set places $group [centre_of $tie]
    }
    set spread 0.0
    set spread_name {}
    foreach spare $spares {
        lassign $spare group kind inst
        if {![dict exists $places $group]} continue
        lassign [dict get $places $group] gx gy
        lassign [centre_of $inst] x y
        if {hypot($x - $gx, $y - $gy) > $spread} {
            set spread [expr {hypot($x - $gx, $y - $gy)}]
            set spread_name [$inst getName]
        }
    }
    if {$spares ne {}} {
        result INFO spare_spread [format "farthest spare from its tie cell: %s, %.1f um" $spread_name [microns $spread]]
    }

    # reach: every placed logic cell to the nearest group
    set reach 0.0
    set farthest {}
    set logic 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} continue
        if {[regexp {^(TAP|FILLER|DECAP|BUF|HB|TIEHI|TIELO)} [$master getName]] || [string match spare_* [$inst getName]]} continue
        incr logic
        lassign [centre_of $inst] x y
        set nearest {}
        dict for {group place} $places {
            set distance [expr {hypot($x - [lindex $place 0], $y - [lindex $place 1])}]
            if {$nearest eq {} || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $group]
            }
        }
        if {$nearest ne {} && [lindex $nearest 0] > $reach} {
            set reach [lindex $nearest 0]
            set farthest [list [$inst getName] spare_g[lindex $nearest 1]]
        }
    }
    set reach [microns $reach]
    check spare_reach [expr {$logic > 0 && $places ne {} && $reach <= [dict get $plan reach]}] \
        [format "%.1f um from %s to %s, at most %.1f um, over %d logic cells" $reach \
            [lindex $farthest 0] [lindex $farthest 1] [dict get $plan reach] $logic]
}

puts [expr {$failures ? "floorplan check: $failures failed" : "floorplan check: passed"}]
exit [expr {$failures ? 1 : 0}]
