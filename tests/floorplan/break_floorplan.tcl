source $::env(FLOW_DIR)/load.tcl
read_db $::env(DATABASE)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# a link or clock pin on the top edge
set port [expr {[$block findBTerm prim_valid] ne "NULL" ? "prim_valid" : "clk"}]
set pin [lindex [[$block findBTerm $port] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]
odb::dbBox_destroy $box
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] $x [expr {[$die yMax] - 100}] [expr {$x + 24}] [$die yMax]

# the first macro turned so that its pins face the other way, and a little off its grid
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro $inst
        break
    }
}
$macro setPlacementStatus PLACED
$macro setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$macro getOrient]]
lassign [$macro getLocation] x y
$macro setLocation $x [expr {$y + 10}]
$macro setPlacementStatus FIRM

# a cell off the ground net
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        [$inst findITerm VSS] disconnect
        break
    }
}

# a flop without scan
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set name [$inst getName]
        set nets [lmap pin {CLK D QN} {[$inst findITerm $pin] getNet}]
        set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
        lassign [$inst getLocation] x y
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $master $name]
        foreach pin {CLK D QN VDD VSS} net [concat $nets [$block findNet VDD] [$block findNet VSS]] {
            [$flop findITerm $pin] connect $net
        }
        $flop setLocation $x $y
        $flop setPlacementStatus PLACED
        break
    }
}

write_db $::env(BROKEN)
