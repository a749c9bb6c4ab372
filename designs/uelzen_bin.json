{
  "top": "uelzen_bin",
  "files": [
    "rtl/common/*.v",
    "rtl/front_end/*.v",
    "rtl/bin_slice/*.v",
    "rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "uelzen_bin_tb",
    "files": [
      "build/bench_src/tb/sram_probe_pkg.sv",
      "build/bench_src/tb/bench_pkg.sv",
      "build/bench_src/tb/apb_master.sv",
      "build/bench_src/tb/axi_write_memory.sv",
      "build/bench_src/tb/record_source.sv",
      "build/bench_src/tb/uelzen_bin_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=screen",
      "+test=core_reset +resets",
      "+test=apb_reset +resets",
      "+test=axi_stress",
      "+test=overflow",
      "+test=same_tile",
      "+test=many_lines",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/binner.py",
  "macros": [
    "bin_slice",
    "front_end",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/uelzen_bin.tcl",
    "sdc": [
      "constraints/uelzen_bin.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
