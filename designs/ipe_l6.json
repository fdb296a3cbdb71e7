{
  "top": "ipe",
  "files": [
    "build/l6/src/rtl/ipe_sram_256x128.v",
    "build/l6/src/rtl/ipe_clock_gate.v",
    "build/l6/src/rtl/ipe_sync.v",
    "build/l6/src/rtl/ipe_reset_sync.v",
    "build/l6/src/rtl/ipe_ingress.v",
    "build/l6/src/rtl/ipe_config.v",
    "build/l6/src/rtl/ipe_frontier.v",
    "build/l6/src/rtl/ipe_dedup.v",
    "build/l6/src/rtl/ipe_lane.v",
    "build/l6/src/rtl/ipe_ranking.v",
    "build/l6/src/rtl/ipe_egress.v",
    "build/l6/src/rtl/ipe_async_fifo.v",
    "build/l6/src/rtl/ipe.v"
  ],
  "inc": [
    "build/l6/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.2412,
      "target_ns": 1.2412
    },
    {
      "port": "oe_clk",
      "period_ns": 1.5515,
      "target_ns": 1.5515
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "oe_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ipe_tb",
    "files": [
      "model/ipe_model.sv",
      "build/l6/src/tb/ipe_tb.sv"
    ],
    "inc": [
      "build/l6/src/rtl"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=dense",
      "+test=config+algebra+prune",
      "+test=ranking+fresh_start+close_prices",
      "+test=egress+egress@200+egress@-200+reserve_ready+reserve_edge+ack_full",
      "+test=heavy+egress_load+egress_load@200+egress_load@-200+lead_rate",
      "+test=lead_rate +rate_quotes=12",
      "+test=reset_core+reset_core@200+reset_core@-200+reserve_reset_core",
      "+test=reset_oe+reset_oe@200+reset_oe@-200+reserve_reset_oe",
      "+test=reset_both+reset_both@200+reset_both@-200+reserve_reset_both",
      "+test=lead_pass+ack_pass+lead_burst+lead_reset+link_idle+link_idle@200+link_idle@-200",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ipe_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "build/l6/src/constraints/ipe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
