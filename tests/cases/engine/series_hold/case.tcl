set design series_hold
set clock_ports {clk}
set candidates {
  h1 {masters {BUFx2_ASAP7_75t_SL} removable buffer}
  h2 {masters {BUFx2_ASAP7_75t_SL} removable buffer}
}
