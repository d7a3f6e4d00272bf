source /opt/signoff/sdc.tcl

# PERIODS
# ps, for each configuration of the block
set periods [dict create \
  linkctl_top   {core 800 line 720} \
  linkctl_small {core 650 line 550}]
set core_period [dict get $periods [current_design] core]
set line_period [dict get $periods [current_design] line]

# CLOCKS
# The three clocks are unrelated.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name tx_clk -period $line_period [get_ports tx_clk]
create_clock -name rx_clk -period $line_period [get_ports rx_clk]
