if {[file extension $::env(DATABASE)] eq ".def"} {
    source $::env(FLOW_DIR)/load.tcl
    read_def $::env(DATABASE)
} else {
    read_db $::env(DATABASE)
}
set block [ord::get_db_block]

set flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr flops
    }
}
set channel [open $::env(FLOP_COUNT) w]
puts $channel $flops
close $channel

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
puts "scan netlist: $flops scan flops"
