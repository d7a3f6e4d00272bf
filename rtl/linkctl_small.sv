// Reduced linkctl for CI: 32-bit paths, one replay and one receive SRAM.
module linkctl_small (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        mode_lowrate,
  output logic        core_clk_out,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_last,
  output logic        link_up,
  output logic [15:0] replay_count,
  output logic [15:0] error_count,
  output logic        tx_line_valid,
  output logic        tx_line_ctrl,
  output logic [31:0] tx_line_data,
  input  logic        rx_line_valid,
  input  logic        rx_line_ctrl,
  input  logic [31:0] rx_line_data
);

  linkctl_core #(
    .DATA_WIDTH    (32),
    .PKT_WORDS     (2),
    .RX_BANKS      (1),
    .TX_FIFO_DEPTH (4),
    .RX_FIFO_DEPTH (8),
    .REPLAY_TIMEOUT(256),
    .INIT_PERIOD   (512)
  ) u_core (.*);

endmodule
