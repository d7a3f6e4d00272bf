module floors (clk, a, w, d, q_e, q_f);
  input clk, a, w, d;
  output q_e, q_f;
  wire s0, s1_y, s2_y, w1, h1_y, h2_y, qf1, f1_y, f2_y, f3_y;
  wire [20:1] wd_open;
  wire [5:0] addr_open;
  wire ce_open, we_open;

  // setup-tight endpoint re/D
  INVx1_ASAP7_75t_SL s1 (.A(a), .Y(s1_y));
  INVx1_ASAP7_75t_SL s2 (.A(s1_y), .Y(s2_y));
  DFFHQNx1_ASAP7_75t_R re (.CLK(clk), .D(s2_y), .QN(q_e));

  // hold-tight memory input through two hold buffers
  INVx1_ASAP7_75t_SL hi (.A(w), .Y(w1));
  BUFx2_ASAP7_75t_SL h1 (.A(w1), .Y(h1_y));
  BUFx2_ASAP7_75t_SL h2 (.A(h1_y), .Y(h2_y));
  fakeram7_64x21 ram (.clk(clk), .ce_in(ce_open), .we_in(we_open), .addr_in(addr_open),
    .wd_in({wd_open, h2_y}), .rd_out());

  // free cone
  DFFHQNx1_ASAP7_75t_R rf1 (.CLK(clk), .D(d), .QN(qf1));
  INVx2_ASAP7_75t_SL f1 (.A(qf1), .Y(f1_y));
  BUFx2_ASAP7_75t_SL f2 (.A(f1_y), .Y(f2_y));
  INVx1_ASAP7_75t_SL f3 (.A(f2_y), .Y(f3_y));
  DFFHQNx1_ASAP7_75t_R rf2 (.CLK(clk), .D(f3_y), .QN(q_f));
endmodule
