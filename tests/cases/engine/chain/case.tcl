set design chain
set clock_ports {clk}
set duties {d 0.8}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_L}
set candidates {
  u1 {masters {INVx1_ASAP7_75t_SL INVx1_ASAP7_75t_R}}
}
set wires {n3 {0.02 4.0}}
