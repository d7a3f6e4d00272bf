module slew_limit (clk, d, q_l, q_t);
  input clk, d;
  output q_l, q_t;
  wire n_a, n_t;

  BUFx4_ASAP7_75t_SL drv (.A(d), .Y(n_a));
  DFFHQNx1_ASAP7_75t_R l (.CLK(clk), .D(n_a), .QN(q_l));
  BUFx2_ASAP7_75t_SL b (.A(n_a), .Y(n_t));
  DFFHQNx1_ASAP7_75t_R t (.CLK(clk), .D(n_t), .QN(q_t));
endmodule
