module victims (clk, a, p, r, s, h, q_a, q_port, q_r, q_s, q_h);
  input clk, a, p, r, s, h;
  output q_a, q_port, q_r, q_s, q_h;
  wire a_n, a_y, p_n, r_q, s_n, s_y, h_n, h_y;

  // an RVT buffer on a long wire into ra/D
  INVx1_ASAP7_75t_SL ia (.A(a), .Y(a_n));
  BUFx2_ASAP7_75t_R ba (.A(a_n), .Y(a_y));
  DFFHQNx1_ASAP7_75t_R ra (.CLK(clk), .D(a_y), .QN(q_a));

  // the output port's own buffer
  INVx1_ASAP7_75t_SL ip (.A(p), .Y(p_n));
  BUFx2_ASAP7_75t_R bp (.A(p_n), .Y(q_port));

  // a register on a long wire
  DFFHQNx1_ASAP7_75t_R rr (.CLK(clk), .D(r), .QN(r_q));
  DFFHQNx1_ASAP7_75t_R rl (.CLK(clk), .D(r_q), .QN(q_r));

  // an SLVT buffer on a long wire
  INVx1_ASAP7_75t_SL is (.A(s), .Y(s_n));
  BUFx2_ASAP7_75t_SL bs (.A(s_n), .Y(s_y));
  DFFHQNx1_ASAP7_75t_R rs (.CLK(clk), .D(s_y), .QN(q_s));

  // an RVT buffer on a long wire into a register with little hold slack
  INVx1_ASAP7_75t_SL ih (.A(h), .Y(h_n));
  BUFx2_ASAP7_75t_R bh (.A(h_n), .Y(h_y));
  DFFHQNx1_ASAP7_75t_R rh (.CLK(clk), .D(h_y), .QN(q_h));
endmodule
