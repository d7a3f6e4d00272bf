module side_load (clk, d);
  input clk, d;
  wire n_a, n_t;
  wire [20:4] wd_open;
  wire [5:0] addr_open;
  wire ce_open, we_open;

  BUFx4_ASAP7_75t_SL drv (.A(d), .Y(n_a));
  BUFx2_ASAP7_75t_SL b (.A(n_a), .Y(n_t));
  fakeram7_64x21 ram (.clk(clk), .ce_in(ce_open), .we_in(we_open), .addr_in(addr_open),
    .wd_in({wd_open, n_t, n_t, n_a, n_a}), .rd_out());
endmodule
