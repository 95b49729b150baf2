{
  "top": "dfa_front",
  "files": [
    "rtl/dfa_pkg.sv",
    "rtl/sram_64x256.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/dfa_front.sv",
    "rtl/front_*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dfa_tb",
    "files": [
      "rtl/*.sv",
      "tb/dfa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_front",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=chain_burst",
      "+test=bounds",
      "+test=front_full",
      "+test=flush",
      "+test=register_reset",
      "+test=table_writes",
      "+test=continuations",
      "+test=sram_rewrite",
      "+test=disabled_profile"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dfa_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dfa_front/setup.tcl",
    "sdc": [
      "constraints/dfa_front_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
