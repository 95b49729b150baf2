{
  "top": "dfa_top",
  "files": [
    "rtl/dfa_pkg.sv",
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dfa_tb",
    "files": [
      "tb/dfa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
    "fakeram7_64x256",
    "fakeram7_256x32",
    "dfa_front",
    "dfa_walker"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dfa_top/setup.tcl",
    "sdc": [
      "constraints/dfa_top_func.sdc"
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
