{
  "top": "recanati_tr",
  "files": [
    "rtl/rtr_interp_pkg.sv",
    "rtl/rtr_sync.sv",
    "rtl/rtr_reset_sync.sv",
    "rtl/rtr_clock_gate.sv",
    "rtl/rtr_sram.sv",
    "rtl/rtr_clock_ctrl.sv",
    "rtl/rtr_read_ctrl.sv",
    "rtl/rtr_csa_pkg.sv",
    "rtl/rtr_csa_tree.sv",
    "rtl/rtr_reader.sv",
    "rtl/rtr_joint.sv",
    "rtl/rtr_detector.sv",
    "rtl/rtr_loop.sv",
    "rtl/rtr_store.sv",
    "rtl/rtr_regport_cfg.sv",
    "rtl/rtr_regport_core.sv",
    "rtl/recanati_tr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_cfg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "recanati_tr_tb",
    "files": [
      "model/rtr_model.sv",
      "tb/rtr_readback_pkg.sv",
      "tb/recanati_tr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=idle",
      "+test=acquire",
      "+test=skew",
      "+test=freq",
      "+test=store",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=latency",
      "+test=saturation",
      "+test=lock_loss"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rtr_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func_1200.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
