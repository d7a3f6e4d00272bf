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

  // A word narrower than the CRC sends it in two trailer words, high half first, so that
  // trailer_due stays up for two cycles. The branch for wider words is the original code,
  // left exactly as it was, because any rewrite of it changes the full-size block's
  // synthesized netlist.
  if (linkctl_pkg::trailer_words(DATA_WIDTH) > 1) begin : g_split_trailer
    logic trailer_low;   // the low half goes out next

    // FRAMING
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        in_frame    <= 1'b0;
        trailer_due <= 1'b0;
        trailer_low <= 1'b0;
        line_valid  <= 1'b0;
        line_ctrl   <= 1'b0;
      end else begin
        line_valid  <= take | trailer_due;
        line_ctrl   <= take & first;
        trailer_due <= take & last | trailer_due & ~trailer_low;
        trailer_low <= trailer_due & ~trailer_low;
        if (take) in_frame <= ~last;
      end
    end

    // DATAPATH
    always_ff @(posedge clk) begin
      if (take) begin
        line_data <= word;
        crc       <= crc_next;
      end else if (trailer_due) begin
        line_data <= trailer_low ? crc[DATA_WIDTH-1:0] : crc[31 -: DATA_WIDTH];
      end
    end
  end else begin : g_word_trailer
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
  end

endmodule
