{
  "top": "cru",
  "files": [
    "rtl/cru_pkg.sv",
    "rtl/cru_sync.sv",
    "rtl/cru_reset_sync.sv",
    "rtl/cru_clock_gate.sv",
    "rtl/cru_clock_mux.sv",
    "rtl/cru_occ.sv",
    "rtl/cru_ram_1r1w_128x64.sv",
    "rtl/cru_ram_1rw_64x28.sv",
    "rtl/cru_cdc_fifo.sv",
    "rtl/cru_inject.sv",
    "rtl/cru_eject.sv",
    "rtl/cru_down_fifo.sv",
    "rtl/cru_link_rx.sv",
    "rtl/cru_link_tx.sv",
    "rtl/cru_down.sv",
    "rtl/cru_route.sv",
    "rtl/cru_fp64_add.sv",
    "rtl/cru_fp64_minmax.sv",
    "rtl/cru_combine_node.sv",
    "rtl/cru_combine_tree.sv",
    "rtl/cru_leaf_select.sv",
    "rtl/cru_result_fifo.sv",
    "rtl/cru_align.sv",
    "rtl/cru_reg_port.sv",
    "rtl/cru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_tree",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_noc",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_tree_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_noc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cru_tb",
    "files": [
      "model/cru_model.sv",
      "tb/cru_tb_pkg.sv",
      "tb/cru_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=two_pass",
      "+test=errors",
      "+test=flush",
      "+test=down_block",
      "+test=routes",
      "+test=restart",
      "+test=resets",
      "+test=reset_min",
      "+test=registers",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/cru_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_up_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}