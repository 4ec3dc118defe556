{
  "top": "aec_top",
  "files": [
    "rtl/aec_clock_gate.sv",
    "rtl/aec_sync.sv",
    "rtl/aec_reset_sync.sv",
    "rtl/aec_sram_coef.sv",
    "rtl/aec_sram_hist.sv",
    "rtl/aec_sram_gram.sv",
    "rtl/aec_sram_err.sv",
    "rtl/aec_slice_in.sv",
    "rtl/aec_frame_ctrl.sv",
    "rtl/aec_gram_update.sv",
    "rtl/aec_eps_engine.sv",
    "rtl/aec_filter_lane.sv",
    "rtl/aec_solve_load.sv",
    "rtl/aec_dcd_solver.sv",
    "rtl/aec_update_lane.sv",
    "rtl/aec_result_out.sv",
    "rtl/aec_mbist.sv",
    "rtl/aec_slice.sv",
    "rtl/aec_fifo.sv",
    "rtl/aec_handshake.sv",
    "rtl/aec_core_regs.sv",
    "rtl/aec_stream_in.sv",
    "rtl/aec_decorrelator.sv",
    "rtl/aec_router.sv",
    "rtl/aec_spine_stage.sv",
    "rtl/aec_merge.sv",
    "rtl/aec_ref_out.sv",
    "rtl/aec_regfile.sv",
    "rtl/aec_tap.sv",
    "rtl/aec_bist_ctrl.sv",
    "rtl/aec_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aec_tb",
    "files": [
      "tb/aec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 35,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=bist_midframe",
      "+test=resets",
      "+test=framing",
      "+test=backpressure",
      "+test=registers",
      "+test=fullscale",
      "+test=decorr",
      "+test=adapt_off",
      "+test=rounding",
      "+test=mic_lead"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/aec_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x32",
    "aec_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/aec_top/setup.tcl",
    "sdc": [
      "constraints/aec_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
