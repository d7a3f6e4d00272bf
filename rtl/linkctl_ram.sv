// One bank of fakeram7_256x32 macros side by side, forming a 256-word single-port memory.
module linkctl_ram #(
  parameter int MACROS = 1
) (
  input  logic                   clk,
  input  logic                   enable,
  input  logic                   write,
  input  logic [7:0]             addr,
  input  logic [32*MACROS-1:0]   write_data,
  output logic [32*MACROS-1:0]   read_data    // valid in the cycle after a read
);

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    fakeram7_256x32 u_sram (
      .clk    (clk),
      .ce_in  (enable),
      .we_in  (write),
      .addr_in(addr),
      .wd_in  (write_data[32*m +: 32]),
      .rd_out (read_data[32*m +: 32])
    );
  end

endmodule
