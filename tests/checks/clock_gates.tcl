# usage: tclsh clock_gates.tcl OUTPUT LIBERTY...
# The kit's clock gates have no function that the Liberty reader takes, so each
# gets a latch model here: the enable is caught while CLK is low.
set output [lindex $argv 0]
set names {}
foreach library [lrange $argv 1 end] {
    if {[file extension $library] eq ".gz"} {
        set channel [open "|gzip -dc $library"]
    } else {
        set channel [open $library]
    }
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?(ICG\w+)"?\s*\)} $line -> name]} {
            lappend names $name
        }
    }
    close $channel
}
if {$names eq {}} {
    error "no clock gate in the Liberty given"
}

set channel [open $output w]
foreach name [lsort -unique $names] {
    puts $channel "module $name (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg enable_latched;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latched <= ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
"
}
close $channel
puts "[llength [lsort -unique $names]] clock gate models"
