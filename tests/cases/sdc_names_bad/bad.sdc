create_clock -name clk -period 1250 [get_ports clk]
set_input_delay 100 -clock clk [get_ports d]
set_output_delay 100 -clock clk [get_ports q]
# Names a port that the design does not have
set_input_delay 100 -clock clk [get_ports no_such_port]
