module chain_resistance (clk, d);
  input clk, d;
  wire n_a;
  wire [20:3] wd_open;
  wire [5:0] addr_open;
  wire ce_open, we_open;

  BUFx4_ASAP7_75t_SL drv (.A(d), .Y(n_a));
  fakeram7_64x21 ram (.clk(clk), .ce_in(ce_open), .we_in(we_open), .addr_in(addr_open),
    .wd_in({wd_open, n_a, n_a, n_a}), .rd_out());
endmodule
