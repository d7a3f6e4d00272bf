// Transmit framer: puts FIFO entries on the line and appends each frame's CRC.
module linkctl_tx_framer #(
  parameter int DATA_WIDTH = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  fifo_valid,
  input  logic [DATA_WIDTH+1:0] fifo_data,   // {first, last, word}
  output logic                  fifo_pop,

  output logic                  line_valid,
  output logic                  line_ctrl,
  output logic [DATA_WIDTH-1:0] line_data
);

  logic                  first, last;
  logic [DATA_WIDTH-1:0] word;
  logic                  take;
  logic                  in_frame;
  logic                  trailer_due;
  logic [31:0]           crc, crc_next;

  // Entries that arrive outside a frame are the tail of a frame cut by a reset, and are dropped.
  assign {first, last, word} = fifo_data;
  assign fifo_pop = fifo_valid & ~trailer_due;
  assign take     = fifo_pop & (first | in_frame);

  linkctl_crc32 #(.WIDTH(DATA_WIDTH)) u_crc (
    .crc_in (first ? linkctl_pkg::CRC_INIT : crc),
    .data   (word),
    .crc_out(crc_next)
  );

  // FRAMING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame    <= 1'b0;
      trailer_due <= 1'b0;
      line_valid  <= 1'b0;
      line_ctrl   <= 1'b0;
    end else begin
      line_valid  <= take | trailer_due;
      line_ctrl   <= take & first;
      trailer_due <= take & last;
      if (take) in_frame <= ~last;
    end
  end

  // DATAPATH
  always_ff @(posedge clk) begin
    if (take) begin
      line_data <= word;
      crc       <= crc_next;
    end else if (trailer_due) begin
      line_data <= DATA_WIDTH'(crc);
    end
  end

endmodule
