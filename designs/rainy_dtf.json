{
  "top": "rainy_dtf",
  "files": [
    "rtl/dtf_pkg.sv",
    "rtl/dtf_clock_gate.sv",
    "rtl/dtf_multiplier.sv",
    "rtl/dtf_divider.sv",
    "rtl/dtf_merge.sv",
    "rtl/dtf_tests.sv",
    "rtl/dtf_pe.sv",
    "rtl/dtf_min_tree.sv",
    "rtl/dtf_tile_config.sv",
    "rtl/dtf_tile_ctrl.sv",
    "rtl/dtf_sram_64x64.sv",
    "rtl/dtf_tile.sv",
    "rtl/dtf_sync.sv",
    "rtl/dtf_reset_sync.sv",
    "rtl/dtf_reset_stretch.sv",
    "rtl/dtf_ring.sv",
    "rtl/dtf_config.sv",
    "rtl/dtf_input.sv",
    "rtl/dtf_feeder.sv",
    "rtl/dtf_collector.sv",
    "rtl/rainy_dtf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7127,
      "target_ns": 0.7127
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "rainy_dtf_tb",
    "files": [
      "tb/rainy_dtf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=random",
      "+test=review",
      "+test=framing",
      "+test=core_reset",
      "+test=config_update",
      "+test=ring_reset",
      "+test=close_events",
      "+test=reset_commit",
      "+test=recommit"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dtf_model.py",
  "macros": [
    "fakeregfile_64x64",
    "dtf_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rainy_dtf_settings.tcl",
    "sdc": [
      "constraints/rainy_dtf.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "D. J. Wheeler, The Arithmetic Unit, University of Illinois Digital Computer Laboratory Report No. 92 (1959)"
    ]
  }
}
