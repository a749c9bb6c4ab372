include = "signoff/bin_slice.limits.toml"
name = "bin_slice_1200"
design = "designs/bin_slice_1200.json"

# the 1.2 GHz grade: release 1.2 closed at 0.833 ns, built in a folder of its own
[vars]
grade = "build/grade_1200"

[files]
synth = "$grade/bin_slice/synth/synth.v"
def = "$grade/bin_slice/final.def"
gds = "$grade/bin_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bin_slice.func.sdc"]
vars = { CLOCK_PERIOD_PS = "833" }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "period_ns"
max = 0.833

[[mode]]
name = "shift"
sdc = ["constraints/bin_slice.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["upd_tile[0]", "upd_tile[9]"]
reason = "bit 0 of each lane's tile is the lane number, which the lane itself gives"

# Every port is registered inside the slice, and a path between units gives
# 35% of the period to each end and 30% to the top, so the outside of each
# port holds 65%.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 65]
output_pct = [0, 65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
