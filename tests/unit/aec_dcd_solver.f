rtl/aec_dcd_solver.sv
tests/unit/aec_dcd_solver_tb.sv
