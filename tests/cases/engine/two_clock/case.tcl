set design two_clock
set clock_ports {clk_core clk_rx}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_L}
set candidates {
  c_inv1 {masters {INVx1_ASAP7_75t_SL INVx1_ASAP7_75t_R}}
  c_inv3 {masters {INVx1_ASAP7_75t_SL INVx1_ASAP7_75t_R}}
  x_inv {masters {INVx1_ASAP7_75t_SL INVx1_ASAP7_75t_R}}
}
set wires {c2 {0.02 3.0} c4 {0.02 3.0} x2 {0.02 4.0}}
