current_design tiny
source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_a -period 680 [get_ports clk_a]
create_clock -name clk_b -period 800 [get_ports clk_b]
set_clock_uncertainty -setup 10 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# The mixed domain runs on clk_a in this mode.
set_case_analysis 0 [get_ports sel_b]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORTS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 2 [all_outputs]
set clk_a_ports [at_mean_arrival clk_a]
set clk_b_ports [at_mean_arrival clk_b]
set_input_delay {*}$clk_a_ports -max 90 [get_ports {din* thru_in}]
set_input_delay {*}$clk_a_ports -min 10 [get_ports {din* thru_in}]
set_input_delay {*}$clk_b_ports -max 120 [get_ports bin*]
set_input_delay {*}$clk_b_ports -min 10 [get_ports bin*]
set_output_delay {*}$clk_a_ports -max 90 [get_ports {dout* thru_out}]
set_output_delay {*}$clk_a_ports -min 0 [get_ports {dout* thru_out}]
set_output_delay {*}$clk_b_ports -max 120 [get_ports bout*]
set_output_delay {*}$clk_b_ports -min 0 [get_ports bout*]

# RESET
# rst_n has no input delay and is bounded from the port alone, so its paths
# have no launch clock. sel_b, held by case analysis, is named as well, so
# that the exception lists two ports as linkctl's does three.
set reset_bound 400
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {rst_n sel_b}]
set_false_path -hold -from [get_ports rst_n]

# CROSSINGS
# b2 into the mixed domain and the m4 synchronizer are the only paths between the clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk_a] -to [get_clocks clk_b] 400
set_max_delay -ignore_clock_latency -from [get_clocks clk_b] -to [get_clocks clk_a] 400
# The crossings carry no hold requirement.
set_false_path -hold -from [get_clocks clk_a] -to [get_clocks clk_b]
set_false_path -hold -from [get_clocks clk_b] -to [get_clocks clk_a]
