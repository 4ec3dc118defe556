# SLICE 5 THREE TIMES SLOWER THAN ITS NETLIST
set_timing_derate -late 3.0 -cell_delay [get_cells u_slice5/*]
