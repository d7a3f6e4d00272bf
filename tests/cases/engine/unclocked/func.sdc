create_clock -name clk -period 400 [get_ports clk]
set_input_transition 10 [get_ports {d rst_n set_n}]
set_input_delay -clock clk 20 [get_ports d]
set_input_delay -clock clk 60 [get_ports set_n]
set_output_delay -clock clk 40 [get_ports {q qr}]
set_load 1.0 [get_ports {q qr}]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 16
set_false_path -hold -from [get_ports rst_n]
