{
  "top": "scu",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "scu_tb",
    "files": [
      "tb/scu_axi_memory.sv",
      "tb/scu_ring_master.sv",
      "tb/scu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/ref_layer"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=1 +ring_period_ns=4.011",
      "+test=mixed +seed=2 +ring_phase_ns=2.93",
      "+test=conflict",
      "+test=offsets",
      "+test=layers",
      "+test=axi_error",
      "+test=core_reset",
      "+test=core_reset +seed=2 +ring_period_ns=4.017 +ring_phase_ns=3.61",
      "+test=ring_reset +ring_period_ns=4.013",
      "+test=both_resets +ring_phase_ns=0.61",
      "+test=ring +ring_period_ns=3.987 +ring_phase_ns=3.11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/scu_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/scu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_pairs_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}