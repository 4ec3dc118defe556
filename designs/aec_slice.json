{
  "top": "aec_slice",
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
    "rtl/aec_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "aec_tb",
    "files": [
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
      "rtl/aec_top.sv",
      "tb/aec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 35,
    "instance": "dut.u_slice0",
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
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/aec_slice/setup.tcl",
    "sdc": [
      "constraints/aec_slice/func.sdc"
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
