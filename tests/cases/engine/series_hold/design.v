module series_hold (clk, d, q);
  input clk, d;
  output q;
  wire l_q, n_d, n_1, n_2;

  DFFHQNx1_ASAP7_75t_R rl (.CLK(clk), .D(d), .QN(l_q));
  BUFx2_ASAP7_75t_SL drv (.A(l_q), .Y(n_d));
  BUFx2_ASAP7_75t_SL h1 (.A(n_d), .Y(n_1));
  BUFx2_ASAP7_75t_SL h2 (.A(n_1), .Y(n_2));
  DFFHQNx1_ASAP7_75t_R rc (.CLK(clk), .D(n_2), .QN(q));
endmodule
