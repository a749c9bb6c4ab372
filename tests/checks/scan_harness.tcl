# usage: tclsh scan_harness.tcl NETLIST TOP HARNESS
# The harness holds every input but the clocks and scan ports at 0, and runs
# both clocks from the shift clock.
lassign $argv netlist top harness

set channel [open $netlist]
set ports {}
set inside 0
while {[gets $channel line] >= 0} {
    if {[regexp "^module\\s+$top\\y" $line]} {
        set inside 1
    } elseif {$inside && [regexp {^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)\s*;} $line -> direction range high low name]} {
        lappend ports [list $direction [expr {$range eq "" ? 1 : abs($high - $low) + 1}] $name]
    } elseif {$inside && [regexp {^\s*(wire|endmodule)\y} $line]} {
        break
    }
}
close $channel
if {$ports eq {}} {
    error "no ports of $top in $netlist"
}

set connections {}
set chains 0
foreach port $ports {
    lassign $port direction width name
    switch -- $name {
        clk - pclk {
            lappend connections ".$name\(clk)"
        }
        scan_en - test_mode {
            lappend connections ".$name\(1'b1)"
        }
        scan_in - scan_out {
            if {$name eq "scan_in"} {
                set chains $width
            }
            lappend connections ".$name\($name)"
        }
        default {
            if {$direction eq "input"} {
                lappend connections ".$name\($width'd0)"
            } else {
                lappend connections ".$name\()"
            }
        }
    }
}
if {$chains == 0} {
    error "$top has no scan_in port"
}

set channel [open $harness w]
puts $channel "module scan_harness (
    input  wire clk,
    input  wire \[[expr {$chains - 1}]:0\] scan_in,
    output wire \[[expr {$chains - 1}]:0\] scan_out
);

    $top dut (
        [join $connections ",\n        "]
    );

endmodule"
close $channel
puts $chains
