module signatures (clk, i0, o0);
  input clk, i0;
  output o0;
  wire qa, qb, qc, qd, qe, n1, n2, n3, k1, k2, k3, k4, k5, k6;

  // two gates of one family between the same registers
  DFFHQNx1_ASAP7_75t_R ra (.CLK(clk), .D(i0), .QN(qa));
  DFFHQNx1_ASAP7_75t_R rb (.CLK(clk), .D(i0), .QN(qb));
  NAND2x1_ASAP7_75t_SL u1 (.A(qa), .B(qb), .Y(n1));
  NAND2x2_ASAP7_75t_R u2 (.A(qa), .B(qb), .Y(n2));
  NAND2x1_ASAP7_75t_SL u3 (.A(n1), .B(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R rc (.CLK(clk), .D(n3), .QN(qc));

  // six inverters between rd and re, for the depth limit
  DFFHQNx1_ASAP7_75t_R rd (.CLK(clk), .D(qc), .QN(qd));
  INVx1_ASAP7_75t_SL c1 (.A(qd), .Y(k1));
  INVx1_ASAP7_75t_SL c2 (.A(k1), .Y(k2));
  INVx1_ASAP7_75t_SL c3 (.A(k2), .Y(k3));
  INVx1_ASAP7_75t_SL c4 (.A(k3), .Y(k4));
  INVx1_ASAP7_75t_SL c5 (.A(k4), .Y(k5));
  INVx1_ASAP7_75t_SL c6 (.A(k5), .Y(k6));
  DFFHQNx1_ASAP7_75t_R re (.CLK(clk), .D(k6), .QN(qe));
  INVx1_ASAP7_75t_SL cout (.A(qe), .Y(o0));
endmodule
