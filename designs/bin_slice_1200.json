{
  "top": "bin_slice",
  "files": [
    "rtl/common/*.v",
    "rtl/bin_slice/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.832,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "uelzen_bin_tb",
    "instance": "dut.g_slice[0].u_slice",
    "files": [
      "rtl/front_end/*.v",
      "rtl/top/*.v",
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
      "+test=core_reset",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/bin_slice.tcl",
    "sdc": [
      "constraints/bin_slice.func.sdc"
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
