set design chain_resistance
set clock_ports {clk}
set macro_libs {fakeram7_64x21.lib}
set candidates {
  b1 {masters {BUFx2_ASAP7_75t_SL} removable buffer}
  b2 {masters {BUFx2_ASAP7_75t_SL} removable buffer}
}
set spef_file wires.spef
set after_netlist after.v
set after_spef after.spef
set placement {drv {0 0} b1 {20 0} b2 {30 0} ram {34 2}}
