include = "signoff/uelzen_bin.limits.toml"
design = "designs/uelzen_bin.json"

[files]
synth = "build/uelzen_bin/synth/synth.v"
def = "build/uelzen_bin/final.def"
gds = "build/uelzen_bin/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/uelzen_bin.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uelzen_bin.shift.sdc"]

[[macro]]
name = "bin_slice"
lef = "build/bin_slice/abstract/bin_slice.lef"
gds = "build/bin_slice/final.gds"
lib = { slow = "build/bin_slice/abstract/bin_slice.slow.lib", typical = "build/bin_slice/abstract/bin_slice.typical.lib", fast = "build/bin_slice/abstract/bin_slice.fast.lib" }
report = "build/signoff/bin_slice/report.json"

[[macro]]
name = "front_end"
lef = "build/front_end/abstract/front_end.lef"
gds = "build/front_end/final.gds"
lib = { slow = "build/front_end/abstract/front_end.slow.lib", typical = "build/front_end/abstract/front_end.typical.lib", fast = "build/front_end/abstract/front_end.fast.lib" }
report = "build/signoff/front_end/report.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# Each partition's power on the workload from its own whole sign-off run
# (power_mw of bin_slice and of front_end, corner TT, run test=workload), so
# that the top's static IR drop carries the partitions' current.
[power]
macro_mw.bin_slice = 61.09
macro_mw.front_end = 19.98

# Release 1.1 takes the top's outline at least 10% below release 1.0's
# 66,362 um2; the specification's goal stays the ceiling.
[[goal]]
figure = "die_area_um2"
max = 59700

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
gated_by = ["u_reset_control.apb_reset"]
reason = "asynchronous pins, each into the reset synchronizer of its own domain, which alone carries it to the other domain through the reset handshake; rst_n also goes through a second synchronizer on pclk for the test_mode view of STATUS, which the APB domain's own reset clears; rst_n also closes prim_ready and the AXI valids through a gate at those ports, which the fabric and the source read only on clk edges after their own reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cmd_request_toggle", "u_apb_regs.status_answer_toggle", "u_apb_regs.u_command_receiver.cmd_answer_toggle", "u_apb_regs.u_status_sender.status_request_toggle", "u_reset_control.apb_request", "u_reset_control.apb_reset", "u_reset_control.core_request", "u_reset_control.core_reset", "u_reset_control.u_apb_request_sync.stage2", "u_reset_control.u_core_request_sync.stage2"]
reason = "command and status toggles and the reset handshake between pclk and clk, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cmd_hold_code", "u_apb_regs.cmd_hold_list_addr", "u_apb_regs.cmd_hold_table_addr", "u_apb_regs.u_command_receiver.cmd_answer_accept", "u_apb_regs.u_status_sender.status_hold_*"]
reason = "held from the toggle until its answer, and loaded only on the edge of the synchronized toggle"

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awlen[1]", "axi_awlen[2]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]", "axi_awsize", "axi_awburst", "axi_awid", "axi_awlock", "axi_awcache", "axi_awprot", "axi_awqos"]
reason = "constant AXI fields, bursts of at most two beats, and address bits below the 32-byte beat"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "axi_bid[0]", "axi_bid[1]", "axi_bid[2]", "axi_bid[3]"]
reason = "APB addresses are word addresses with the byte offset ignored, and every burst carries one AWID, so BID is not read"
