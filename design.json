{
  "top": "dorab_ddc",
  "files": [
    "rtl/ddc_pkg.sv",
    "rtl/ctrl_pkg.sv",
    "rtl/apb_bridge.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/cmd_sched.sv",
    "rtl/ddc_regs.sv",
    "rtl/dorab_ddc.sv",
    "rtl/ls_codec.sv",
    "rtl/ls_dec_lane.sv",
    "rtl/ls_enc_lane.sv",
    "rtl/ls_encoder.sv",
    "rtl/ls_erasure.sv",
    "rtl/ls_gather.sv",
    "rtl/mesh_port.sv",
    "rtl/mig_engine.sv",
    "rtl/pair_buf.sv",
    "rtl/registered_fifo.sv",
    "rtl/resp_mux.sv",
    "rtl/rs10_dec.sv",
    "rtl/rs10_enc.sv",
    "rtl/rst_sync.sv",
    "rtl/sc_port.sv",
    "rtl/seq.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync2.sv",
    "rtl/trk_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mclk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "mrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "prst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dorab_ddc_tb",
    "files": [
      "tb/ddc_tb_pkg.sv",
      "tb/sc_ctrl_model.sv",
      "tb/mesh_stop_model.sv",
      "tb/apb_master.sv",
      "tb/dorab_ddc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=traffic",
      "+test=traffic +seed=2",
      "+test=migrate",
      "+test=migrate +seed=2",
      "+test=lockstep",
      "+test=tag",
      "+test=channel_reset",
      "+test=apb_reset",
      "+test=codec",
      "+test=ordering",
      "+test=timing_review"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ddc_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/flow.sdc"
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
