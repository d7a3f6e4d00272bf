// One bank of fakeram7_256x32 macros side by side, forming a 256-word single-port memory.
module linkctl_ram #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             write,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data    // valid in the cycle after a read
);

  localparam int MACROS = WIDTH / 32;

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

  // NARROW WORD
  // A word of less than 32 bits takes the low bits of one macro. The high write bits are
  // tied low, and the high read bits are left open.
  if (WIDTH < 32) begin : g_narrow
    logic [31:0] read_word;

    fakeram7_256x32 u_sram (
      .clk    (clk),
      .ce_in  (enable),
      .we_in  (write),
      .addr_in(addr),
      .wd_in  ({(32 - WIDTH)'(0), write_data}),
      .rd_out (read_word)
    );

    assign read_data = read_word[WIDTH-1:0];
  end

endmodule
