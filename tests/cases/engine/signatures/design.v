module signatures (clk, i0, o0);
  input clk, i0;
  output o0;
  wire qa, qb, qc, qd, qe, n1, n2, n3, k1, k2, k3, k4, k5, k6;
  wire qf, qg, m1, m2, m3, m4, m5, m6, m7;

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

  // five inverters and two buffers between rf and rg
  DFFHQNx1_ASAP7_75t_R rf (.CLK(clk), .D(qe), .QN(qf));
  BUFx2_ASAP7_75t_R b1 (.A(qf), .Y(m1));
  BUFx2_ASAP7_75t_R b2 (.A(m1), .Y(m2));
  INVx1_ASAP7_75t_SL d1 (.A(m2), .Y(m3));
  INVx1_ASAP7_75t_SL d2 (.A(m3), .Y(m4));
  INVx1_ASAP7_75t_SL d3 (.A(m4), .Y(m5));
  INVx1_ASAP7_75t_SL d4 (.A(m5), .Y(m6));
  INVx1_ASAP7_75t_SL d5 (.A(m6), .Y(m7));
  DFFHQNx1_ASAP7_75t_R rg (.CLK(clk), .D(m7), .QN(qg));
endmodule
