{
  "top": "cwe_top",
  "files": [
    "rtl/common/cwe_clock_gate.sv",
    "rtl/common/cwe_clock_mux.sv",
    "rtl/common/cwe_reset_sync.sv",
    "rtl/common/cwe_sync.sv",
    "rtl/common/cwe_sram_128x64.sv",
    "rtl/common/cwe_regfile_128x64.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cwe_top_tb",
    "files": [
      "tb/top/*.sv"
    ],
    "inc": [
      "tb/top"
    ],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=dictionary",
      "+test=backpressure",
      "+test=gaps",
      "+test=pi_errors",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=order",
      "+test=arbiter",
      "+test=framing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cwe_model.py",
  "macros": [
    "cwe_lane",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/cwe_top.func.sdc"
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
