source $::env(FLOW_DIR)/load.tcl
read_db $build_dir/5_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQNxN becomes SDFHxN of the same drive and Vt; both have QN only
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan flop for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN VDD VSS} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable

    # SI loops back to QN until the chains are stitched, so scan_in carries no load meanwhile
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}

# every flop must now be a scan flop
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
        lappend plain "[$inst getName] ([$master getName])"
    }
}
if {$plain ne {}} {
    error "[llength $plain] flops have no scan twin: [lrange $plain 0 9]"
}
puts "scan: $swapped flops swapped"

global_connect
write_db $build_dir/6_scan.odb
