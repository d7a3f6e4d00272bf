// Core clock selection for the func and lowrate modes, and the core domain's reset.
module linkctl_clocks (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic mode_lowrate,   // static, changed only while core_rst_n is asserted
  output logic core_clk_sel,
  output logic core_logic_rst_n
);

  // DIVIDER
  // The divider stops in func mode so that it draws no power there.
  logic divider_rst_n;
  logic divide_q;

  linkctl_reset_sync u_divider_reset (.clk(core_clk), .rst_n_in(core_rst_n), .rst_n_out(divider_rst_n));

  always_ff @(posedge core_clk or negedge divider_rst_n) begin
    if (!divider_rst_n) divide_q <= 1'b0;
    else                divide_q <= mode_lowrate & ~divide_q;
  end

  // CLOCK MUX
  // A kit cell with a fixed instance name, so that the mode constraints can name its output.
  logic mode_func;

  assign mode_func = ~mode_lowrate;

  AO22x2_ASAP7_75t_R u_clock_mux (
    .A1(core_clk),
    .A2(mode_func),
    .B1(divide_q),
    .B2(mode_lowrate),
    .Y (core_clk_sel)
  );

  // CORE RESET
  linkctl_reset_sync u_core_reset (.clk(core_clk_sel), .rst_n_in(core_rst_n), .rst_n_out(core_logic_rst_n));

endmodule
