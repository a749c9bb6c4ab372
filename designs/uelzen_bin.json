{
  "top": "uelzen_bin",
  "files": ["rtl/common/*.v", "rtl/front_end/*.v", "rtl/bin_slice/*.v", "rtl/top/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.938, "target_ns": 0.938},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "uelzen_bin_tb",
    "files": ["tb/sram_probe_pkg.sv", "tb/uelzen_bin_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "model/binner.py",
  "macros": ["bin_slice", "front_end", "fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/uelzen_bin.func.sdc"]},
  "goal": {"figure": "bench_updates_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
