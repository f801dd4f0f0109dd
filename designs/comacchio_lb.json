{
  "top": "comacchio_lb",
  "files": [
    "rtl/lb_sram_256x128.sv",
    "rtl/lb_clock_gate.sv",
    "rtl/lb_sync.sv",
    "rtl/lb_reset_sync.sv",
    "rtl/lb_slice_hash.sv",
    "rtl/lb_slice_check.sv",
    "rtl/lb_slice_used.sv",
    "rtl/lb_slice_stash.sv",
    "rtl/lb_slice_engine.sv",
    "rtl/lb_slice.sv",
    "rtl/lb_header_in.sv",
    "rtl/lb_parse_outer.sv",
    "rtl/lb_parse_gtpu.sv",
    "rtl/lb_parse_inner.sv",
    "rtl/lb_key_hash.sv",
    "rtl/lb_dispatch.sv",
    "rtl/lb_map_path.sv",
    "rtl/lb_return.sv",
    "rtl/lb_counters.sv",
    "rtl/lb_core_regs.sv",
    "rtl/lb_ahb_slave.sv",
    "rtl/comacchio_lb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.84,
      "target_ns": 0.84
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "comacchio_lb_tb",
    "files": [
      "tb/comacchio_lb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/headers.hex"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=weight_change +seed=2",
      "+test=one_slice +seed=3",
      "+test=one_session +seed=4",
      "+test=headers +seed=5",
      "+test=ahb +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_ahb +seed=8",
      "+test=reset_both +seed=9",
      "+test=check_aging +seed=10",
      "+test=stash_overflow +seed=11",
      "+test=walk_hazard +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/",
  "macros": [
    "lb_slice",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/comacchio_lb/config.mk",
    "sdc": [
      "constraints/comacchio_lb_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
