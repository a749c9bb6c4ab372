# clock root net of a flop, up through clock gates and buffers
proc clock_root_net {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[$net getBTerms] eq {}} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock of [$inst getName] has no source"
        }
        set gate [$driver getInst]
        set input [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]
        set net [[$gate findITerm $input] getNet]
    }
    return $net
}
