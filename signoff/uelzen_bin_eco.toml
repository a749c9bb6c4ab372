include = "signoff/uelzen_bin.limits.toml"
name = "uelzen_bin_eco"
design = "designs/uelzen_bin_eco.json"

# release 1.2: the interrupt ECO on release 1.1's routed top, proved against
# the patched RTL's own synthesis
[files]
synth = "build/eco/synth/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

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

# release 1.1's outline goal, which the ECO keeps
[[goal]]
figure = "die_area_um2"
max = 59700

# the ECO's own targets
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"

# no cell of the start moves or changes size
[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

# The ECO removes the release's cones of the three changed register inputs,
# whose new cones it brings in, and adds the two new enable flops as sinks of
# the pclk leaf net of IRQ_EN[0]'s flop. Fillers are not judged.
[frozen]
start = "build/uelzen_bin/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # old read cone of apb_prdata[1]
    "_20068_", "_20069_", "_20072_", "_20073_",
    # old read cone of apb_prdata[2]
    "_20074_", "_20075_", "_20076_", "_20077_",
    # old cone of irq, which read IRQ_EN[0] and the state alone
    "_21401_", "_21402_",
    # new sinks: the IRQ_EN[2:1] flops
    "u_apb_regs.irq_axi_error_enable$_SDFFE_PP0P_", "u_apb_regs.irq_overflow_enable$_SDFFE_PP0P_",
]
reason = "a functional change on release 1.1's routed top, which keeps its pins, outline, placement and clock tree; the exceptions are the cells that the change removes and the sinks that it adds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asynchronous pins, each into the reset synchronizer of its own domain"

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
