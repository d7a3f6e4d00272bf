set design unclocked
set clock_ports {clk}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_L}
set candidates {
  r_inv1 {masters {INVx1_ASAP7_75t_SL INVx1_ASAP7_75t_R}}
  r_inv2 {masters {INVx1_ASAP7_75t_SL INVx1_ASAP7_75t_R}}
  bq {masters {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R}}
  bqr {masters {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R}}
}
