# the driver behind buffers and inverters, and how often it inverts on the way
proc scan_source {net} {
    set inversions 0
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [list $bterm $inversions]
                }
            }
            break
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|HB|INV)} [$master getName]]} {
            return [list $driver $inversions]
        }
        if {[string match INV* [$master getName]]} {
            incr inversions
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [list NULL $inversions]
}

# Each chain is read back from its scan_out port. A flop stores what its SI
# carries and drives it inverted on QN, so the parity that goes with each flop
# is that of the value it holds against the bit driven on scan_in.
proc write_scan_record {block file {first_chain 0}} {
    set channel [open $file w]
    puts $channel "# chain\tposition\tinstance\tinverted"
    set chains 0
    set outputs {}
    foreach bterm [$block getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend outputs [$bterm getName]
        }
    }
    foreach out_term [lsort -dictionary $outputs] {
        set index [regsub -all {\D} $out_term {}]
        if {$index < $first_chain} continue
        lassign [scan_source [[$block findBTerm $out_term] getNet]] source out_inversions
        set flops {}
        set hops {}
        while {$source ne "NULL" && [$source getTypeName] eq "dbITerm"} {
            set inst [$source getInst]
            if {[$source getMTerm] ne [[$inst getMaster] findMTerm QN]} {
                error "$out_term: chain passes through [$inst getName]/[[$source getMTerm] getName]"
            }
            set flops [linsert $flops 0 $inst]
            lassign [scan_source [[$inst findITerm SI] getNet]] source inversions
            set hops [linsert $hops 0 $inversions]
        }
        if {$source eq "NULL" || [$source getName] ne "scan_in\[$index\]"} {
            error "$out_term: chain does not start at scan_in\[$index\]"
        }
        set parity 0
        set position 0
        foreach inst $flops hop $hops {
            set parity [expr {($parity + $hop) % 2}]
            puts $channel "$index\t$position\t[string map {\\ {}} [$inst getName]]\t$parity"
            set parity [expr {1 - $parity}]
            incr position
        }
        puts $channel "# chain $index: [llength $flops] flops, scan_out[expr {($parity + $out_inversions) % 2 ? " inverted" : ""}]"
        incr chains
    }
    close $channel
    return $chains
}
