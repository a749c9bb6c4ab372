# technology, cells and SRAMs
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_masters {fakeregfile_128x64 fakeregfile_64x64}
foreach macro $sram_masters {
    read_lef $kit/lef/$macro.lef
}

# Liberty of the corner; the SRAMs have a typical view only
set code [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${code}_nldm_${date}.lib*]
    }
}
foreach macro $sram_masters {
    read_liberty $kit/lib/NLDM/$macro.lib
}

# one netlist from every level, kept in its hierarchy
# read_spef -path finds no instance whose name holds brackets, so the slice
# copies are renamed in copies of the top's netlist and parasitics.
proc renamed_copy {file pattern replacement copy} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[regsub -all -line $pattern $text $replacement text] != 4} {
        error "$file does not name the four slice copies as g_slice\[N\].u_slice"
    }
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    return $copy
}
read_verilog [renamed_copy $::env(NETLIST_uelzen_bin) {\\g_slice\[(\d)\]\.u_slice } {g_slice_\1_u_slice } $::env(WORK)/uelzen_bin.v]
read_verilog $::env(NETLIST_front_end)
read_verilog $::env(NETLIST_bin_slice)
link_design -hier uelzen_bin

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# parasitics of each level, a partition's at every copy
set copies [dict create u_front_end front_end]
foreach index {0 1 2 3} {
    dict set copies g_slice_${index}_u_slice bin_slice
}
read_spef [renamed_copy $::env(SPEF_uelzen_bin) {^(\*\d+ )g_slice\\\[(\d)\\\]\\\.u_slice$} {\1g_slice_\2_u_slice} $::env(WORK)/uelzen_bin.spef]
dict for {copy partition} $copies {
    read_spef -path $copy $::env(SPEF_$partition)
}
