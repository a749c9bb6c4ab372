if {[file extension $::env(DATABASE)] eq ".def"} {
    source $::env(FLOW_DIR)/load.tcl
    read_def $::env(DATABASE)
} else {
    read_db $::env(DATABASE)
}
set block [ord::get_db_block]

# the thousandth scan flop leaves its chain: its SI loops to its own QN
set seen 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [incr seen] < 1000} continue
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect [[$inst findITerm QN] getNet]
    puts "break: [$inst getName] taken off its chain"
    break
}

write_def $::env(BROKEN)
