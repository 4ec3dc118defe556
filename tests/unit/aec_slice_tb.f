tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x128.sv
tb/models/aec_sram_fault.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_128x64.sv
tb/models/fakeram7_256x32.sv
rtl/aec_clock_gate.sv
rtl/aec_sram_coef.sv
rtl/aec_sram_hist.sv
rtl/aec_sram_gram.sv
rtl/aec_sram_err.sv
rtl/aec_mbist.sv
rtl/aec_slice_in.sv
rtl/aec_frame_ctrl.sv
rtl/aec_gram_update.sv
rtl/aec_eps_engine.sv
rtl/aec_filter_lane.sv
rtl/aec_solve_load.sv
rtl/aec_dcd_solver.sv
rtl/aec_update_lane.sv
rtl/aec_result_out.sv
rtl/aec_slice.sv
tests/unit/aec_slice_tb.sv
