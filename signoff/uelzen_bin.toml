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

[[macro]]
name = "front_end"
lef = "build/front_end/abstract/front_end.lef"
gds = "build/front_end/final.gds"
lib = { slow = "build/front_end/abstract/front_end.slow.lib", typical = "build/front_end/abstract/front_end.typical.lib", fast = "build/front_end/abstract/front_end.fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "presetn"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets through the shift"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asynchronous pins, each synchronized into both clock domains"
