module two_clock (clk_core, clk_rx, d_core, d_rx, q);
  input clk_core, clk_rx, d_core, d_rx;
  output q;
  wire qc, qr, c1, c2, c3, c4, c5, x1, x2, m, m1;

  // core launch, long path into the mux
  DFFHQNx1_ASAP7_75t_R rc (.CLK(clk_core), .D(d_core), .QN(qc));
  BUFx2_ASAP7_75t_SL bc (.A(qc), .Y(c1));
  INVx1_ASAP7_75t_SL c_inv1 (.A(c1), .Y(c2));
  INVx1_ASAP7_75t_SL c_inv2 (.A(c2), .Y(c3));
  INVx1_ASAP7_75t_SL c_inv3 (.A(c3), .Y(c4));
  INVx1_ASAP7_75t_SL c_inv4 (.A(c4), .Y(c5));

  // rx launch, short path into the mux
  DFFHQNx1_ASAP7_75t_R rr (.CLK(clk_rx), .D(d_rx), .QN(qr));
  BUFx2_ASAP7_75t_SL br (.A(qr), .Y(x1));
  INVx1_ASAP7_75t_SL x_inv (.A(x1), .Y(x2));

  NAND2x1_ASAP7_75t_SL mux (.A(c5), .B(x2), .Y(m));
  BUFx2_ASAP7_75t_SL bm (.A(m), .Y(m1));
  DFFHQNx1_ASAP7_75t_R rd (.CLK(clk_core), .D(m1), .QN(q));
endmodule
