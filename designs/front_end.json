{
  "top": "front_end",
  "files": ["rtl/common/*.v", "rtl/front_end/*.v"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.938, "target_ns": 0.938}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "uelzen_bin_tb",
    "instance": "dut.u_front_end",
    "files": ["rtl/bin_slice/*.v", "rtl/top/*.v", "tb/sram_probe_pkg.sv", "tb/uelzen_bin_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "model/binner.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/front_end.func.sdc"]},
  "goal": {"figure": "bench_updates_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
