tb/models/ICGx1_ASAP7_75t_R.sv
rtl/aec_clock_gate.sv
rtl/aec_dcd_solver.sv
tests/unit/aec_dcd_solver_tb.sv
