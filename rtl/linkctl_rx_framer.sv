// Receive framer: finds frames on the line, checks their CRC and passes them to the core.
module linkctl_rx_framer #(
  parameter int DATA_WIDTH = 32,
  parameter int PKT_WORDS  = 4,
  parameter int SPACE_BITS = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   line_valid,
  input  logic                   line_ctrl,
  input  logic [DATA_WIDTH-1:0]  line_data,

  output logic                   fifo_push,
  output logic [DATA_WIDTH+13:0] fifo_data,   // {first, last, good, kind, seq, word}
  input  logic [SPACE_BITS-1:0]  fifo_space
);

  localparam int COUNT_BITS = $clog2(PKT_WORDS + 1);

  // LINE REGISTERS
  logic                  word_valid;
  logic                  word_ctrl;
  logic [DATA_WIDTH-1:0] word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_ctrl  <= 1'b0;
    end else begin
      word_valid <= line_valid;
      word_ctrl  <= line_ctrl;
    end
  end

  always_ff @(posedge clk) begin
    if (line_valid) word <= line_data;
  end

  // FRAME STATE
  logic                  in_frame;
  logic [2:0]            frame_kind;
  logic [7:0]            frame_seq;
  logic [COUNT_BITS-1:0] count;        // payload words seen
  logic [31:0]           crc, crc_next;
  logic                  held_valid;   // one entry is held back until the next word shows whether it is the last
  logic                  held_first;
  logic [DATA_WIDTH-1:0] held_word;

  logic [2:0]            header_kind;
  logic                  header_data;
  logic                  trailer;
  logic                  crc_good;
  logic                  abort_push;
  logic                  room;

  assign header_kind = linkctl_pkg::kind_of_code(word[7:0]);
  assign header_data = header_kind == linkctl_pkg::KIND_DATA;
  assign trailer     = in_frame && (frame_kind == linkctl_pkg::KIND_DATA ? count == COUNT_BITS'(PKT_WORDS) : 1'b1);
  assign crc_good    = word[31:0] == crc;
  // A header inside a DATA frame pushes the cut frame's last entry, the held word or, right
  // after the DATA header, a first entry with no word, so that the core counts and NAKs it.
  assign abort_push  = word_ctrl && in_frame && frame_kind == linkctl_pkg::KIND_DATA;
  assign room        = fifo_space >= SPACE_BITS'(header_data ? PKT_WORDS : 1) + SPACE_BITS'(abort_push);

  linkctl_crc32 #(.WIDTH(DATA_WIDTH)) u_crc (
    .crc_in (word_ctrl ? linkctl_pkg::CRC_INIT : crc),
    .data   (word),
    .crc_out(crc_next)
  );

  // PUSHES
  localparam int LAST = DATA_WIDTH + 12;
  localparam int GOOD = DATA_WIDTH + 11;

  always_comb begin
    fifo_push = 1'b0;
    fifo_data = {held_first, 1'b0, 1'b0, frame_kind, frame_seq, held_word};
    if (word_valid) begin
      if (word_ctrl) begin
        fifo_push       = abort_push;
        fifo_data[LAST] = 1'b1;
      end else if (trailer) begin
        fifo_push       = frame_kind == linkctl_pkg::KIND_DATA || crc_good;
        fifo_data[LAST] = 1'b1;
        fifo_data[GOOD] = crc_good;
      end else if (in_frame) begin
        fifo_push       = held_valid;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame   <= 1'b0;
      held_valid <= 1'b0;
    end else if (word_valid) begin
      if (word_ctrl) begin
        in_frame   <= header_kind != linkctl_pkg::KIND_NONE && room;
        held_valid <= header_kind != linkctl_pkg::KIND_NONE && !header_data && room;
      end else if (trailer) begin
        in_frame   <= 1'b0;
        held_valid <= 1'b0;
      end else if (in_frame) begin
        held_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      if (word_ctrl) begin
        frame_kind <= header_kind;
        frame_seq  <= word[15:8];
        count      <= '0;
        crc        <= crc_next;
        held_first <= 1'b1;
      end else if (in_frame) begin
        count      <= count + 1'b1;
        crc        <= crc_next;
        held_first <= count == '0;
        held_word  <= word;
      end
    end
  end

endmodule
