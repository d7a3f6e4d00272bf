set design victims
set clock_ports {clk}
set candidates {
  ba {masters {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}}
  bp {masters {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}}
  bs {masters {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}}
  bh {masters {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}}
}
set wires {
  a_y {0.4 30.0} q_port {0.4 30.0} r_q {0.4 30.0} s_y {0.4 30.0} h_y {0.4 30.0}
}
