// Link start-up: quiet time after a core reset, then the INIT_REQ and INIT_ACK exchange.
module linkctl_link_init #(
  parameter int INIT_PERIOD = 512
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       init_req_seen,
  input  logic       init_ack_seen,
  input  logic [7:0] init_tag,

  output logic       quiet,
  output logic       link_up,

  output logic       init_req_due,
  output logic [7:0] init_req_tag,
  input  logic       init_req_sent,

  output logic       init_ack_due,
  output logic [7:0] init_ack_tag,
  input  logic       init_ack_sent
);

  localparam int TIMER_BITS = $clog2(INIT_PERIOD);

  logic                  req_sent_once;
  logic [7:0]            sent_tag;       // tag of the latest INIT_REQ sent
  logic [TIMER_BITS-1:0] timer;

  // OWN REQUEST
  // The first INIT_PERIOD cycles after a core reset are quiet: every frame is dropped, INIT
  // frames too, so that nothing sent before the reset (an INIT_ACK to an earlier INIT_REQ
  // above all) can bring the link up. The period is longer than the round trip, so a retry
  // also goes out only when the last INIT_REQ and its answer are gone.
  assign init_req_due = !link_up && !quiet && timer == '0;
  assign init_req_tag = sent_tag + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet         <= 1'b1;
      link_up       <= 1'b0;
      req_sent_once <= 1'b0;
      sent_tag      <= 8'hFF;
      timer         <= TIMER_BITS'(INIT_PERIOD - 1);
    end else begin
      if (timer == '0) quiet <= 1'b0;
      if (init_ack_seen && req_sent_once && init_tag == sent_tag) link_up <= 1'b1;

      if (init_req_sent) begin
        req_sent_once <= 1'b1;
        sent_tag      <= init_req_tag;
        timer         <= TIMER_BITS'(INIT_PERIOD - 1);
      end else if (timer != '0) begin
        timer <= timer - 1'b1;
      end
    end
  end

  // ANSWER TO THE FAR END
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_ack_due <= 1'b0;
      init_ack_tag <= '0;
    end else if (init_req_seen) begin
      init_ack_due <= 1'b1;
      init_ack_tag <= init_tag;
    end else if (init_ack_sent) begin
      init_ack_due <= 1'b0;
    end
  end

endmodule
