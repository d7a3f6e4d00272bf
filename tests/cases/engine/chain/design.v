module chain (clk, d, q);
  input clk, d;
  output q;
  wire n1, n2, n3, n4;

  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(d), .QN(n1));
  BUFx2_ASAP7_75t_SL b1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_SL u1 (.A(n2), .Y(n3));
  INVx2_ASAP7_75t_SL u2 (.A(n3), .Y(n4));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk), .D(n4), .QN(q));
endmodule
