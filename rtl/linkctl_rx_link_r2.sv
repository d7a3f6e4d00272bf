// Receive link layer with coalesced acks: sequence check, receive buffer, ack and nak requests, delivery to the core.
module linkctl_rx_link #(
  parameter int DATA_WIDTH = 32,
  parameter int PKT_WORDS  = 4,
  parameter int RX_BANKS   = 1,
  parameter int ACK_BATCH  = 4,
  parameter int ACK_DELAY  = 64
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           fifo_valid,
  input  logic [DATA_WIDTH+13:0]         fifo_data,      // {first, last, good, kind, seq, word}
  output logic                           fifo_pop,
  input  logic                           fifo_clearing,

  input  logic                           quiet,
  input  logic                           link_up,
  output logic                           init_req_seen,
  output logic                           init_ack_seen,
  output logic [7:0]                     init_tag,

  output logic                           rx_ack_valid,   // ACK or NAK from the far end
  output logic                           rx_ack_nak,
  output logic [7:0]                     rx_ack_seq,

  output logic                           ack_due,        // our own ACK or NAK for the far end
  output logic                           nak_due,
  output logic                           ack_deferred,   // an ACK that waits for a free frame boundary
  output logic [7:0]                     ack_seq,
  input  logic                           ack_sent,

  output logic [RX_BANKS-1:0]            ram_enable,
  output logic [RX_BANKS-1:0]            ram_write,
  output logic [8*RX_BANKS-1:0]          ram_addr,
  output logic [DATA_WIDTH-1:0]          ram_write_data,
  input  logic [DATA_WIDTH*RX_BANKS-1:0] ram_read_data,

  output logic                           out_valid,
  input  logic                           out_ready,
  output logic [DATA_WIDTH-1:0]          out_data,
  output logic                           out_last,

  output logic                           frame_error
);

  localparam int RX_PKTS   = 256 * RX_BANKS / PKT_WORDS;
  localparam int SLOT_BITS = $clog2(RX_PKTS);
  localparam int WORD_BITS = $clog2(PKT_WORDS);
  localparam int BANK_BITS = RX_BANKS > 1 ? 1 : 0;
  localparam int BATCH_BITS = $clog2(ACK_BATCH + 1);
  localparam int AGE_BITS   = $clog2(ACK_DELAY);

  if (ACK_BATCH < 1 || ACK_DELAY < 2 || (ACK_DELAY & (ACK_DELAY - 1)) != 0)
    $fatal(1, "ACK_BATCH must be at least 1 and ACK_DELAY a power of two, at least 2");

  // ENTRY STAGE
  // Every FIFO entry is popped as soon as it is valid and held in a register for one cycle
  // before it is decoded. The FIFO's read multiplexer then ends at this register, not at the
  // receive buffer's address and write-data inputs (57 of them missed setup at SS by up to
  // 49.4 ps at full size without it).
  logic                  entry_valid;
  logic [DATA_WIDTH+13:0] entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) entry_valid <= 1'b0;
    else        entry_valid <= fifo_valid;
  end

  always_ff @(posedge clk) begin
    if (fifo_valid) entry <= fifo_data;
  end

  // ENTRY FIELDS
  logic                  entry_first, entry_last, entry_good;
  logic [2:0]            entry_kind;
  logic [7:0]            entry_seq;
  logic [DATA_WIDTH-1:0] entry_word;

  assign {entry_first, entry_last, entry_good, entry_kind, entry_seq, entry_word} = entry;

  // LINK STATE
  logic [7:0]           expected;
  logic                 nak_pending;
  logic                 in_frame;
  logic                 frame_store;
  logic                 frame_behind;
  logic [WORD_BITS-1:0] write_word;
  logic [WORD_BITS-1:0] write_pos;
  logic [SLOT_BITS:0]   write_slot;      // committed packets, with a wrap bit
  logic [SLOT_BITS:0]   read_slot;
  logic [WORD_BITS-1:0] read_word;
  logic [BATCH_BITS-1:0] ack_backlog;   // packets stored since the last ACK or NAK went out
  logic [AGE_BITS-1:0]   ack_age;       // cycles that a deferred ACK has waited

  logic [7:0] distance;
  logic       data_entry;
  logic       store_now;
  logic       write_wanted;
  logic       slot_free;
  logic       frame_end;
  logic       commit;
  logic       control_entry;
  logic       data_taken;
  logic       control_taken;
  logic       batch_full;
  logic       age_expired;
  logic [BATCH_BITS-1:0] backlog_next;

  assign distance      = entry_seq - expected;
  assign slot_free     = (write_slot - read_slot) != (SLOT_BITS+1)'(RX_PKTS);
  assign data_entry    = entry_first ? entry_kind == linkctl_pkg::KIND_DATA : in_frame;
  assign control_entry = entry_first && entry_kind != linkctl_pkg::KIND_DATA;
  assign store_now     = entry_first ? link_up && distance == '0 && slot_free : frame_store;
  assign fifo_pop      = fifo_valid;
  assign data_taken    = entry_valid && data_entry;
  assign control_taken = entry_valid && control_entry;
  assign write_wanted  = data_taken && store_now;
  assign frame_end     = data_taken && entry_last;
  assign commit        = frame_end && store_now && entry_good;
  assign ack_seq       = expected - 8'd1;
  assign write_pos     = entry_first ? '0 : write_word;

  // ACK COALESCING
  // An ACK for a stored packet is deferred until ACK_BATCH packets wait for it or it has
  // waited ACK_DELAY cycles. NAKs, re-acks of duplicates and the ACK that replaces a NAK
  // stay urgent, because the far end is replaying or about to.
  assign batch_full   = ack_backlog >= BATCH_BITS'(ACK_BATCH - 1);
  assign age_expired  = ack_age == AGE_BITS'(ACK_DELAY - 1);
  assign backlog_next = ack_sent ? BATCH_BITS'(1)
                      : ack_backlog == BATCH_BITS'(ACK_BATCH) ? ack_backlog : ack_backlog + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected     <= '0;
      nak_pending  <= 1'b0;
      ack_due      <= 1'b0;
      nak_due      <= 1'b0;
      in_frame     <= 1'b0;
      frame_store  <= 1'b0;
      frame_behind <= 1'b0;
      write_word   <= '0;
      write_slot   <= '0;
      ack_deferred <= 1'b0;
      ack_backlog  <= '0;
    end else begin
      if (ack_sent) begin
        ack_due      <= 1'b0;
        nak_due      <= 1'b0;
        ack_deferred <= 1'b0;
        ack_backlog  <= '0;
      end else if (ack_deferred && age_expired) begin
        ack_due <= 1'b1;
      end

      if (init_req_seen) begin
        expected     <= '0;
        nak_pending  <= 1'b0;
        ack_due      <= 1'b0;
        nak_due      <= 1'b0;
        ack_deferred <= 1'b0;
        ack_backlog  <= '0;
      end else if (data_taken) begin
        if (entry_first) begin
          frame_store  <= store_now;
          frame_behind <= distance[7];
        end
        in_frame   <= !entry_last;
        write_word <= write_pos + 1'b1;

        // A NAK that has not gone out yet is dropped when the missing packet arrives, since
        // the far end may already be replaying and a late NAK would restart its replay.
        if (commit) begin
          expected     <= expected + 8'd1;
          write_slot   <= write_slot + 1'b1;
          nak_pending  <= 1'b0;
          nak_due      <= 1'b0;
          ack_deferred <= 1'b1;
          ack_backlog  <= backlog_next;
          if (nak_due || batch_full) ack_due <= 1'b1;
        end else if (frame_end && link_up) begin
          if (entry_good && (entry_first ? distance[7] : frame_behind)) begin
            ack_due <= 1'b1;
          end else if (!nak_pending) begin
            nak_pending <= 1'b1;
            nak_due     <= 1'b1;
          end
        end
      end

      // The entry in the register was taken whole before the rx FIFO's reset and is decoded
      // whole. The reset only ends the frame in progress for the entries after it.
      if (fifo_clearing) in_frame <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                           ack_age <= '0;
    else if (ack_sent || !ack_deferred)   ack_age <= '0;
    else if (!age_expired)                ack_age <= ack_age + 1'b1;
  end

  assign frame_error   = frame_end && !entry_good;
  assign init_req_seen = control_taken && entry_kind == linkctl_pkg::KIND_INIT_REQ && !quiet;
  assign init_ack_seen = control_taken && entry_kind == linkctl_pkg::KIND_INIT_ACK;
  assign init_tag      = entry_seq;
  assign rx_ack_valid  = control_taken && (entry_kind == linkctl_pkg::KIND_ACK || entry_kind == linkctl_pkg::KIND_NAK);
  assign rx_ack_nak    = entry_kind == linkctl_pkg::KIND_NAK;
  assign rx_ack_seq    = entry_seq;

  // RECEIVE BUFFER
  // The words of a packet alternate between banks, so after one conflict the writer and
  // the reader fall out of step and both run at full rate. The writer wins a conflict,
  // because the rx FIFO must drain at line rate while the out port can wait.
  localparam int ADDR_BITS = SLOT_BITS + WORD_BITS;

  logic [ADDR_BITS-1:0] write_addr;
  logic [ADDR_BITS-1:0] read_addr;
  logic                 read_wanted;
  logic                 read_granted;
  logic                 conflict;
  logic [1:0]           skid_count;
  logic                 read_inflight;
  logic                 read_inflight_last;
  logic [BANK_BITS:0]   read_inflight_bank;
  logic                 out_pop;

  assign write_addr   = {write_slot[SLOT_BITS-1:0], write_pos};
  assign read_addr    = {read_slot[SLOT_BITS-1:0], read_word};
  assign out_pop      = out_valid && out_ready;
  assign read_wanted  = read_slot != write_slot
                        && 3'(skid_count) + 3'(read_inflight) - 3'(out_pop) < 3'd2;
  assign conflict     = write_wanted && read_wanted
                        && (RX_BANKS == 1 || write_addr[0] == read_addr[0]);
  assign read_granted  = read_wanted && !conflict;

  for (genvar b = 0; b < RX_BANKS; b++) begin : g_bank
    logic write_here, read_here;
    assign write_here = write_wanted && (RX_BANKS == 1 || write_addr[0] == 1'(b));
    assign read_here  = read_granted && (RX_BANKS == 1 || read_addr[0] == 1'(b));
    assign ram_enable[b]      = write_here || read_here;
    assign ram_write[b]       = write_here;
    assign ram_addr[8*b +: 8] = 8'(write_here ? write_addr >> BANK_BITS : read_addr >> BANK_BITS);
  end

  assign ram_write_data = entry_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot          <= '0;
      read_word          <= '0;
      read_inflight      <= 1'b0;
      read_inflight_last <= 1'b0;
      read_inflight_bank <= '0;
    end else begin
      read_inflight      <= read_granted;
      read_inflight_last <= read_word == WORD_BITS'(PKT_WORDS - 1);
      read_inflight_bank <= (BANK_BITS+1)'(RX_BANKS == 1 ? 1'b0 : read_addr[0]);
      if (read_granted) begin
        read_word <= read_word + 1'b1;
        if (read_word == WORD_BITS'(PKT_WORDS - 1)) read_slot <= read_slot + 1'b1;
      end
    end
  end

  // OUTPUT BUFFER
  logic [DATA_WIDTH:0] skid [2];
  logic                skid_head;
  logic                skid_tail;
  logic [DATA_WIDTH-1:0] read_word_data;

  assign read_word_data = ram_read_data[DATA_WIDTH*read_inflight_bank +: DATA_WIDTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_head  <= 1'b0;
      skid_tail  <= 1'b0;
    end else begin
      skid_count <= skid_count + 2'(read_inflight) - 2'(out_pop);
      if (read_inflight) skid_tail <= !skid_tail;
      if (out_pop)       skid_head <= !skid_head;
    end
  end

  always_ff @(posedge clk) begin
    if (read_inflight) skid[skid_tail] <= {read_inflight_last, read_word_data};
  end

  assign out_valid = skid_count != '0;
  assign {out_last, out_data} = skid[skid_head];

endmodule
