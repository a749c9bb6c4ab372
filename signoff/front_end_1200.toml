include = "signoff/front_end.limits.toml"
name = "front_end_1200"
design = "designs/front_end_1200.json"

# the 1.2 GHz grade: release 1.2 closed at 0.833 ns, built in a folder of its own
[vars]
grade = "build/grade_1200"

[files]
synth = "$grade/front_end/synth/synth.v"
def = "$grade/front_end/final.def"
gds = "$grade/front_end/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/front_end.func.sdc"]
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
sdc = ["constraints/front_end.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# The front end's drain bench drives the front end as its own top and checks
# sts_drained against the bench's own count of records, updates and credits;
# the top's bench sees sts_drained only through the top's idle hold.
[[extra_bench]]
top = "fe_drain_tb"
files = ["tb/sram_probe_pkg.sv", "tests/unit/front_end/fe_drain_tb.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "constant_output"
names = ["upd0_tile[0]", "upd0_tile[9]", "upd1_tile[0]", "upd1_tile[9]", "upd2_tile[0]", "upd2_tile[9]", "upd3_tile[0]", "upd3_tile[9]"]
reason = "bit 0 of each lane's tile is the lane number"

[[allow]]
what = "unread_input"
names = ["prim_data[55]", "prim_data[56]", "prim_data[57]", "prim_data[58]", "prim_data[59]", "prim_data[60]", "prim_data[61]", "prim_data[62]", "prim_data[63]"]
reason = "reserved bits of the record, which the front end ignores"

# Every port is registered inside the front end, and a path between units gives
# 35% of the period to each end and 30% to the top, so the outside of each
# port holds 65%. The prim_ ports meet the top pins, where 40% lies outside
# the block and 25% on the top, which gives the same 65%.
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
