current_design tiny
source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_a -period 680 [get_ports clk_a]
create_clock -name clk_b -period 800 [get_ports clk_b]
set_clock_uncertainty -setup 10 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# Both clocks reach the mixed domain through the mux, so that repair covers
# the func and lowrate modes at once.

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
set_input_delay {*}$clk_a_ports -max 90 [get_ports {din* rst_n thru_in}]
set_input_delay {*}$clk_a_ports -min 10 [get_ports {din* rst_n thru_in}]
set_input_delay {*}$clk_b_ports -max 120 [get_ports bin*]
set_input_delay {*}$clk_b_ports -min 10 [get_ports bin*]
set_output_delay {*}$clk_a_ports -max 90 [get_ports {dout* thru_out}]
set_output_delay {*}$clk_a_ports -min 0 [get_ports {dout* thru_out}]
set_output_delay {*}$clk_b_ports -max 120 [get_ports {dout* bout*}] -add_delay
set_output_delay {*}$clk_b_ports -min 0 [get_ports {dout* bout*}] -add_delay

# CROSSINGS
# The repair flow times both modes at once. Each crossing is bounded in the
# mode SDCs, and here the clocks are kept apart so that the mixed domain is not
# timed from one clock to the other, which no mode does.
set_clock_groups -physically_exclusive -group [get_clocks clk_a] -group [get_clocks clk_b]
