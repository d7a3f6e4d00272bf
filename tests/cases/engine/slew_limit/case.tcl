set design slew_limit
set clock_ports {clk}
set candidates {
  b {masters {BUFx2_ASAP7_75t_SL} removable buffer}
}
set spef_file wires.spef
set placement {drv {0 0} b {2 0} t {4 0} l {60 0}}
