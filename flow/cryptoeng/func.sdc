source /opt/signoff/sdc.tcl

# CLOCK
# ps, for each configuration of the block
set periods [dict create \
  cryptoeng_top   880 \
  cryptoeng_small 880]
set period [dict get $periods [current_design]]
create_clock -name clk -period $period [get_ports clk]

# UNCERTAINTY
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_max_transition 250 [current_design]

# BLOCK PORTS
# Budgets count from the mean arrival of clk at the registers.
set inputs [get_ports {in_valid in_key[*] in_data[*] out_ready}]
set outputs [get_ports {in_ready out_valid out_data[*]}]
set budget [expr {0.30 * $period}]
set edge [at_mean_arrival clk]
set_input_delay {*}$edge -max $budget $inputs
set_input_delay {*}$edge -min 0 $inputs
set_output_delay {*}$edge -max $budget $outputs
set_output_delay {*}$edge -min 0 $outputs

# RESET
# rst_n is asserted asynchronously and released through a two-stage synchronizer, so the
# port is bounded, not timed to the clock.
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
