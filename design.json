{
  "top": "dfc_cluster",
  "files": [
    "rtl/dfc_clock_gate.v",
    "rtl/dfc_clock_mux.v",
    "rtl/dfc_reset_sync.v",
    "rtl/dfc_tile_adder.v",
    "rtl/dfc_tile_alu.v",
    "rtl/dfc_tile_prefix_or.v",
    "rtl/dfc_tile_select.v",
    "rtl/dfc_tile_select_class.v",
    "rtl/dfc_tile_presence.v",
    "rtl/dfc_tile_context.v",
    "rtl/dfc_tile_frame.v",
    "rtl/dfc_tile_template.v",
    "rtl/dfc_tile_credit_select.v",
    "rtl/dfc_tile_output.v",
    "rtl/dfc_tile.v",
    "rtl/dfc_credit_grant.v",
    "rtl/dfc_xbar_arbiter.v",
    "rtl/dfc_xbar_input.v",
    "rtl/dfc_xbar_output.v",
    "rtl/dfc_xbar.v",
    "rtl/dfc_link_in.v",
    "rtl/dfc_link_out.v",
    "rtl/dfc_cfg_decoder.v",
    "rtl/dfc_cluster.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "dfc_cluster_tb",
    "files": [
      "model/dfc_model.sv",
      "tb/dfc_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=peak_workload +seed=1",
      "+test=accumulate +seed=2",
      "+test=latency +seed=3",
      "+test=config +seed=4",
      "+test=contention +seed=5",
      "+test=backpressure +seed=6",
      "+test=collision +seed=7",
      "+test=review +seed=8",
      "+test=reset +seed=9",
      "+test=scan_clock +seed=10",
      "+test=sweep +seed=11",
      "+test=order +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dfc_model.sv",
  "macros": [
    "dfc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dfc_cluster/config.mk",
    "sdc": [
      "constraints/dfc_cluster_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issue_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
