{
  "top": "txe_top",
  "files": [
    "rtl/common/txe_pkg.sv",
    "rtl/common/txe_clk_gate.sv",
    "rtl/common/txe_reset_sync.sv",
    "rtl/common/txe_sync.sv",
    "rtl/port/txe_afifo.sv",
    "rtl/port/txe_bf16_mul.sv",
    "rtl/port/txe_clk_mux.sv",
    "rtl/port/txe_comb_out.sv",
    "rtl/port/txe_combine.sv",
    "rtl/port/txe_disp_grant.sv",
    "rtl/port/txe_disp_out.sv",
    "rtl/port/txe_disp_queue.sv",
    "rtl/port/txe_disp_stage.sv",
    "rtl/port/txe_disp_track.sv",
    "rtl/port/txe_flush_ctrl.sv",
    "rtl/port/txe_flush_port.sv",
    "rtl/port/txe_fp32_add.sv",
    "rtl/port/txe_port.sv",
    "rtl/port/txe_port_frame.sv",
    "rtl/top/txe_acc.sv",
    "rtl/top/txe_cfg_front.sv",
    "rtl/top/txe_flag_seq.sv",
    "rtl/top/txe_flag_slice.sv",
    "rtl/top/txe_ram_sp256x64.sv",
    "rtl/top/txe_regs.sv",
    "rtl/top/txe_rf_128x64.sv",
    "rtl/top/txe_rf_64x64.sv",
    "rtl/top/txe_slot_alloc.sv",
    "rtl/top/txe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "port_clk0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "port_clk1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "port_clk2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "port_clk3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "port_rst_n0",
      "active": "low",
      "sync": true
    },
    {
      "port": "port_rst_n1",
      "active": "low",
      "sync": true
    },
    {
      "port": "port_rst_n2",
      "active": "low",
      "sync": true
    },
    {
      "port": "port_rst_n3",
      "active": "low",
      "sync": true
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "txe_tb",
    "files": [
      "tb/txe_tb_pkg.sv",
      "tb/txe_tb.sv",
      "tb/txe_xbar_model.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=latency",
      "+test=throughput",
      "+test=workload",
      "+test=crossbar +seed=1",
      "+test=crossbar +seed=2",
      "+test=table",
      "+test=combine",
      "+test=regs",
      "+test=port_reset +flags_held",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=resets +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "txe_port",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/txe_top.mk",
    "sdc": [
      "flow/sdc/txe_top_func.sdc"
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
