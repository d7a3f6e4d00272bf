// Reduced cryptoeng for CI: one round stage, which each block passes through ten times.
module cryptoeng_small (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_key,
  input  logic [127:0] in_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data
);

  cryptoeng_top #(.STAGES(1)) u_top (.*);

endmodule
