include = "signoff/uelzen_bin.limits.toml"
design = "designs/uelzen_bin.json"

[files]
synth = "build/uelzen_bin/synth/synth.v"
def = "build/uelzen_bin/layout/final.def"
gds = "build/uelzen_bin/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/uelzen_bin.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uelzen_bin.shift.sdc"]

[[macro]]
name = "bin_slice"
lef = "build/bin_slice/layout/bin_slice.lef"
gds = "build/bin_slice/layout/final.gds"
lib = { slow = "build/bin_slice/layout/bin_slice_slow.lib", typical = "build/bin_slice/layout/bin_slice_typical.lib", fast = "build/bin_slice/layout/bin_slice_fast.lib" }

[[macro]]
name = "front_end"
lef = "build/front_end/layout/front_end.lef"
gds = "build/front_end/layout/final.gds"
lib = { slow = "build/front_end/layout/front_end_slow.lib", typical = "build/front_end/layout/front_end_typical.lib", fast = "build/front_end/layout/front_end_fast.lib" }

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
