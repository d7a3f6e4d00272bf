create_clock -name clk -period 1000 [get_ports clk]
set_input_transition 20 [get_ports d]
set_input_delay -clock clk -max 20 [get_ports d]
set_input_delay -clock clk -min 100 [get_ports d]
