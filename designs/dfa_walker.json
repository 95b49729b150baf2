{
  "top": "dfa_walker",
  "files": [
    "rtl/dfa_pkg.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/dfa_walker.sv",
    "rtl/walker_*.sv"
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
    "instance": "dut.u_walker0",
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
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dfa_walker/setup.tcl",
    "sdc": [
      "constraints/dfa_walker_func.sdc"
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
