// CRC-32 (polynomial 04C11DB7) advanced over one word, most significant bit first.
module linkctl_crc32 #(
  parameter int WIDTH = 32
) (
  input  logic [31:0]      crc_in,
  input  logic [WIDTH-1:0] data,
  output logic [31:0]      crc_out
);

  localparam int INPUTS = WIDTH + 32;
  localparam logic [31:0] POLY = 32'h04C1_1DB7;

  // Each output bit is the parity of a fixed set of {crc_in, data} bits. The sets are found
  // here by running the serial register on masks, so synthesis gets balanced XOR trees.
  function automatic logic [32*INPUTS-1:0] all_masks();
    logic [32*INPUTS-1:0] masks;
    logic [INPUTS-1:0]    feedback;
    masks = '0;
    for (int b = 0; b < 32; b++) masks[b*INPUTS + WIDTH + b] = 1'b1;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      feedback    = masks[31*INPUTS +: INPUTS];
      feedback[i] = ~feedback[i];
      for (int b = 31; b > 0; b--)
        masks[b*INPUTS +: INPUTS] = masks[(b-1)*INPUTS +: INPUTS] ^ (POLY[b] ? feedback : '0);
      masks[0 +: INPUTS] = feedback;
    end
    all_masks = masks;
  endfunction

  localparam logic [32*INPUTS-1:0] MASKS = all_masks();

  for (genvar j = 0; j < 32; j++) begin : g_bit
    assign crc_out[j] = ^({crc_in, data} & MASKS[j*INPUTS +: INPUTS]);
  end

endmodule
