{
  "top": "cwe_lane",
  "files": [
    "rtl/common/cwe_clock_gate.sv",
    "rtl/common/cwe_sram_128x64.sv",
    "rtl/common/cwe_regfile_128x64.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cwe_lane_tb",
    "files": [
      "tb/lane/*.sv"
    ],
    "inc": [
      "tb/lane"
    ],
    "data": [
      "tests/cases/lane"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=dictionary",
      "+test=backpressure +seed=1",
      "+test=reset",
      "+test=review",
      "+test=ends",
      "+test=lengths",
      "+test=format",
      "+test=arbiter",
      "+test=overlap",
      "+test=overlap +latency=6 +hold"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cwe_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/cwe_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
