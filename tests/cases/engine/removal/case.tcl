set design removal
set clock_ports {clk}
set macro_libs {fakeram7_64x21.lib}
set candidates {
  rep {masters {BUFx6f_ASAP7_75t_SL} removable buffer}
}
set spef_file wires.spef
set after_netlist after.v
set after_spef after.spef
set placement {drv {0 0} rep {30 0} ram {30 2}}
