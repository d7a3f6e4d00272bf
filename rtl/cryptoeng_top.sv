// Pipelined AES-128 encryption engine, each block under its own key.
module cryptoeng_top #(
  parameter int STAGES = 5
) (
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

  localparam int ROUNDS    = 10;
  localparam int PASSES    = ROUNDS / STAGES;
  localparam int PASS_BITS = PASSES > 1 ? $clog2(PASSES) : 1;

  // PARAMETER RULES
  if (STAGES < 1 || ROUNDS % STAGES != 0) begin : g_stages_rule
    $fatal(1, "STAGES must divide 10");
  end

  function automatic logic [7:0] round_constant(input int round);
    case (round)
      0:       return 8'h01;
      1:       return 8'h02;
      2:       return 8'h04;
      3:       return 8'h08;
      4:       return 8'h10;
      5:       return 8'h20;
      6:       return 8'h40;
      7:       return 8'h80;
      8:       return 8'h1b;
      default: return 8'h36;
    endcase
  endfunction

  // RESET
  logic rst_sync_n;

  cryptoeng_reset_sync u_reset (.clk(clk), .rst_n_in(rst_n), .rst_n_out(rst_sync_n));

  // STAGES
  // Stage i holds a block after AddRoundKey of round pass * STAGES + i, with that round's
  // key, and its round logic computes the next round.
  logic [STAGES-1:0][127:0]         stage_state;
  logic [STAGES-1:0][127:0]         stage_key;
  logic [STAGES-1:0]                stage_valid;
  logic [STAGES-1:0][PASS_BITS-1:0] stage_pass;
  logic [STAGES-1:0][127:0]         round_state;
  logic [STAGES-1:0][127:0]         round_key;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic [7:0]   rcon;
    logic         final_round;
    logic [127:0] state_next, key_next;

    assign rcon        = round_constant(int'(stage_pass[stage]) * STAGES + stage);
    assign final_round = stage == STAGES - 1 && int'(stage_pass[stage]) == PASSES - 1;

    cryptoeng_round u_round (
      .state      (stage_state[stage]),
      .key        (stage_key[stage]),
      .rcon       (rcon),
      .final_round(final_round),
      .state_next (state_next),
      .key_next   (key_next)
    );

    assign round_state[stage] = state_next;
    assign round_key[stage]   = key_next;
  end

  // FLOW CONTROL
  // The pipeline moves only while the output buffer's second entry is free. That condition
  // is a register, so out_ready reaches only the output buffer and never the stage enables.
  logic                             run;
  logic                             recirculate;
  logic                             complete;
  logic                             accept;
  logic [STAGES-1:0]                valid_next;
  logic [STAGES-1:0][PASS_BITS-1:0] pass_next;
  logic                             recirculate_next;
  logic                             skid_valid;
  logic                             skid_valid_next;
  logic                             pop;

  assign run         = !skid_valid;
  assign recirculate = PASSES > 1 && stage_valid[STAGES-1] && stage_pass[STAGES-1] != PASS_BITS'(PASSES - 1);
  assign complete    = run && stage_valid[STAGES-1] && !recirculate;
  // in_ready is only set while the pipeline runs and stage 0 has no block coming round.
  assign accept      = in_valid && in_ready;
  assign pop         = out_valid && out_ready;

  always_comb begin
    valid_next = stage_valid;
    pass_next  = stage_pass;
    if (run) begin
      valid_next[0] = recirculate || accept;
      pass_next[0]  = recirculate ? stage_pass[STAGES-1] + 1'b1 : '0;
      for (int i = 1; i < STAGES; i++) begin
        valid_next[i] = stage_valid[i-1];
        pass_next[i]  = stage_pass[i-1];
      end
    end
  end

  assign recirculate_next = PASSES > 1 && valid_next[STAGES-1] && pass_next[STAGES-1] != PASS_BITS'(PASSES - 1);
  assign skid_valid_next  = !pop && (skid_valid || (out_valid && complete));

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      stage_valid <= '0;
      stage_pass  <= '0;
      in_ready   <= 1'b0;
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      stage_valid <= valid_next;
      stage_pass  <= pass_next;
      in_ready    <= !skid_valid_next && !recirculate_next;
      out_valid   <= pop ? skid_valid || complete : out_valid || complete;
      skid_valid  <= skid_valid_next;
    end
  end

  // DATA
  // Data registers have no reset, since every one is written before its valid bit is set.
  always_ff @(posedge clk) begin
    if (run) begin
      stage_state[0] <= recirculate ? round_state[STAGES-1] : in_data ^ in_key;
      stage_key[0]   <= recirculate ? round_key[STAGES-1] : in_key;
      for (int i = 1; i < STAGES; i++) begin
        stage_state[i] <= round_state[i-1];
        stage_key[i]   <= round_key[i-1];
      end
    end
  end

  // OUTPUT BUFFER
  // Two entries: out_data and a skid entry that takes the block completing in the cycle
  // after out_ready falls. The skid entry loads whenever it is free, valid or not.
  logic [127:0] skid_data;

  always_ff @(posedge clk) begin
    if (pop || !out_valid) begin
      out_data <= skid_valid ? skid_data : round_state[STAGES-1];
    end
    if (!skid_valid) begin
      skid_data <= round_state[STAGES-1];
    end
  end

endmodule
