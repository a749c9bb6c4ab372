{
  "top": "uelzen_bin",
  "files": [
    "build/grade_1200/metal_eco/src/rtl/common/*.v",
    "build/grade_1200/metal_eco/src/rtl/front_end/*.v",
    "build/grade_1200/metal_eco/src/rtl/bin_slice/*.v",
    "build/grade_1200/metal_eco/src/rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.832,
      "target_ns": 0.833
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
      "build/grade_1200/metal_eco/src/tb/sram_probe_pkg.sv",
      "build/grade_1200/metal_eco/src/tb/bench_pkg.sv",
      "build/grade_1200/metal_eco/src/tb/apb_master.sv",
      "build/grade_1200/metal_eco/src/tb/axi_write_memory.sv",
      "build/grade_1200/metal_eco/src/tb/record_source.sv",
      "build/grade_1200/metal_eco/src/tb/uelzen_bin_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=screen",
      "+test=core_reset_status",
      "+test=apb_reset",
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
