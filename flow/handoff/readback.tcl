# Reads the hand-off views back in a session that shares nothing with the
# build. PHASE=abstracts reads every level's LEF and the Liberty of one
# CORNER; PHASE=netlist links one LEVEL's netlist with its SPEF and the SDC of
# one MODE. Every result is a PASS or FAIL line.
set handoff $::env(HANDOFF)
set platform_dir $::env(PLATFORM_DIR)
set phase $::env(PHASE)
set levels {bin_slice front_end uelzen_bin}
set partitions {bin_slice front_end}
set failures 0

proc result {state text} {
    puts "$state $text"
    if {$state eq "FAIL"} {
        incr ::failures
    }
}

# a view must exist and hold something before it is read
proc view {name} {
    set file [file join $::handoff $name]
    if {![file exists $file]} {
        result FAIL "$name: missing"
        return {}
    }
    if {[file size $file] == 0} {
        result FAIL "$name: empty"
        return {}
    }
    return $file
}

proc read_view {command name} {
    set file [view $name]
    if {$file eq {}} {
        return 0
    }
    if {[catch {{*}$command $file} message]} {
        result FAIL "$name: $command stopped: $message"
        return 0
    }
    return 1
}

proc finish {} {
    if {$::failures > 0} {
        puts "FAIL readback $::phase: $::failures views could not be read"
        exit 1
    }
    puts "PASS readback $::phase"
    exit 0
}

# technology and kit cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]
    }
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib

if {$phase eq "abstracts"} {
    foreach level $levels {
        if {![read_view read_lef $level.lef]} continue
        set master [[ord::get_db] findMaster $level]
        if {$master eq "NULL"} {
            result FAIL "$level.lef: no macro $level"
            continue
        }
        set signal_pins {}
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                lappend signal_pins [$term getName]
            }
        }
        set width [expr {[$master getWidth] / 1000.0}]
        set height [expr {[$master getHeight] / 1000.0}]
        if {[llength $signal_pins] == 0 || $width <= 0 || $height <= 0} {
            result FAIL "$level.lef: macro $level has [llength $signal_pins] signal pins, $width x $height um"
            continue
        }
        result PASS "$level.lef: macro $level, $width x $height um, [llength $signal_pins] signal pins"

        if {![read_view read_liberty $level.$corner.lib]} continue
        set cell [get_lib_cells -quiet */$level]
        if {$cell eq {}} {
            result FAIL "$level.$corner.lib: no cell $level"
            continue
        }
        set liberty_pins [lsort [lmap pin [get_lib_pins -of_objects $cell] {get_property $pin name}]]
        set missing [lsort [lmap pin $signal_pins {expr {[lsearch -exact $liberty_pins $pin] < 0 ? $pin : [continue]}}]]
        if {$missing ne {}} {
            result FAIL "$level.$corner.lib: [llength $missing] LEF pins not in the cell, such as [lrange $missing 0 2]"
            continue
        }
        result PASS "$level.$corner.lib: cell $level, [llength $liberty_pins] pins, every LEF pin among them"
    }
    finish
}

# netlist of one level, with its extraction and the SDC of one mode
set level $::env(LEVEL)
set mode $::env(MODE)
if {$level eq "uelzen_bin"} {
    foreach partition $partitions {
        read_view read_lef $partition.lef
        read_view read_liberty $partition.$corner.lib
    }
}
if {![read_view read_verilog $level.v]} {
    finish
}
if {[catch {link_design $level} message]} {
    result FAIL "$level.v: link_design stopped: $message"
    finish
}
set instances [llength [get_cells -hierarchical *]]
result PASS "$level.v: linked, $instances instances"
if {[read_view read_spef $level.spef]} {
    result PASS "$level.spef: read"
}
set ::clock_tree_built 1
if {[read_view read_sdc $level.$mode.sdc]} {
    set clocks [lmap clock [all_clocks] {get_property $clock name}]
    if {$clocks eq {}} {
        result FAIL "$level.$mode.sdc: no clock"
    } else {
        set_propagated_clock [all_clocks]
        set slack [sta::worst_slack_cmd max]
        result PASS [format "%s.%s.sdc: clocks %s, worst setup slack %.1f ps at the %s corner" $level $mode [join $clocks {, }] [expr {$slack * 1e12}] $corner]
    }
}
finish
