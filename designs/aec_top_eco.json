{
  "top": "aec_top",
  "files": [
    "build/eco/rtl/aec_clock_gate.sv",
    "build/eco/rtl/aec_sync.sv",
    "build/eco/rtl/aec_reset_sync.sv",
    "build/eco/rtl/aec_sram_coef.sv",
    "build/eco/rtl/aec_sram_hist.sv",
    "build/eco/rtl/aec_sram_gram.sv",
    "build/eco/rtl/aec_sram_err.sv",
    "build/eco/rtl/aec_slice_in.sv",
    "build/eco/rtl/aec_frame_ctrl.sv",
    "build/eco/rtl/aec_gram_update.sv",
    "build/eco/rtl/aec_eps_engine.sv",
    "build/eco/rtl/aec_filter_lane.sv",
    "build/eco/rtl/aec_solve_load.sv",
    "build/eco/rtl/aec_dcd_solver.sv",
    "build/eco/rtl/aec_update_lane.sv",
    "build/eco/rtl/aec_result_out.sv",
    "build/eco/rtl/aec_mbist.sv",
    "build/eco/rtl/aec_slice.sv",
    "build/eco/rtl/aec_fifo.sv",
    "build/eco/rtl/aec_handshake.sv",
    "build/eco/rtl/aec_core_regs.sv",
    "build/eco/rtl/aec_stream_in.sv",
    "build/eco/rtl/aec_decorrelator.sv",
    "build/eco/rtl/aec_router.sv",
    "build/eco/rtl/aec_spine_stage.sv",
    "build/eco/rtl/aec_merge.sv",
    "build/eco/rtl/aec_ref_out.sv",
    "build/eco/rtl/aec_regfile.sv",
    "build/eco/rtl/aec_tap.sv",
    "build/eco/rtl/aec_bist_ctrl.sv",
    "build/eco/rtl/aec_top.sv"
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
