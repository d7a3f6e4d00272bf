module unclocked (clk, rst_n, set_n, d, q, qr);
  input clk, rst_n, set_n, d;
  output q, qr;
  wire r1, r2, r3, rq, dq;

  // reset port into a register's reset pin, bounded by set_max_delay alone
  BUFx2_ASAP7_75t_SL rb (.A(rst_n), .Y(r1));
  INVx1_ASAP7_75t_SL r_inv1 (.A(r1), .Y(r2));
  INVx1_ASAP7_75t_SL r_inv2 (.A(r2), .Y(r3));
  DFFASRHQNx1_ASAP7_75t_R rs (.CLK(clk), .D(d), .RESETN(r3), .SETN(set_n), .QN(rq));

  // clocked paths with room to spare
  DFFHQNx1_ASAP7_75t_R rd (.CLK(clk), .D(rq), .QN(dq));
  BUFx2_ASAP7_75t_SL bq (.A(dq), .Y(q));
  BUFx2_ASAP7_75t_SL bqr (.A(rq), .Y(qr));
endmodule
