create_clock -name clk_core -period 400 [get_ports clk_core]
create_clock -name clk_rx -period 500 [get_ports clk_rx]
set_input_transition 10 [get_ports {d_core d_rx}]
set_input_delay -clock clk_core 20 [get_ports d_core]
set_input_delay -clock clk_rx 20 [get_ports d_rx]
set_output_delay -clock clk_core 40 [get_ports q]
set_load 1.0 [get_ports q]
set_max_delay -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_core] 179
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_core]
