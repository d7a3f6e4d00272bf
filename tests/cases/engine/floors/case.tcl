set design floors
set clock_ports {clk}
set macro_libs {fakeram7_64x21.lib}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_L}
set candidates {
  s1 {masters {INVx1_ASAP7_75t_SL INVx1_ASAP7_75t_R}}
  s2 {masters {INVx1_ASAP7_75t_SL INVx1_ASAP7_75t_R}}
  h1 {masters {BUFx2_ASAP7_75t_SL} removable buffer}
  h2 {masters {BUFx2_ASAP7_75t_SL} removable buffer}
  f1 {masters {INVx1_ASAP7_75t_SL INVx1_ASAP7_75t_R INVx2_ASAP7_75t_SL INVx2_ASAP7_75t_R}}
  f2 {masters {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R} removable buffer}
  f3 {masters {INVx1_ASAP7_75t_SL INVx1_ASAP7_75t_R}}
}
set wires {s1_y {0.02 3.0} s2_y {0.02 3.0}}
