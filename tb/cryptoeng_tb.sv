`timescale 1ns/1ps

module cryptoeng_tb;

  localparam int LATENCY_BOUND = 64;    // cycles from acceptance to out_valid with out_ready held 1
  localparam int READY_EDGE    = 3;     // in_ready rises at this rising edge after rst_n rises
  localparam int ROUNDS        = 10;    // a block holds its stage slot for at most this many cycles

  // CLOCK
  real  period_ns = 1.0;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DESIGN
  logic         rst_n     = 1'b1;
  logic         in_valid  = 1'b0;
  logic         in_ready;
  logic [127:0] in_key    = '0;
  logic [127:0] in_data   = '0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [127:0] out_data;

`ifdef CRYPTOENG_SMALL
  cryptoeng_small dut (.*);
`else
  cryptoeng_top dut (.*);
`endif

  // TEST SETTINGS
  string test      = "workload";
  int    seed      = 1;
  int    n_blocks  = 1000;
  int    in_gap    = 0;     // per mille of cycles with no block offered
  int    out_stall = 0;     // per mille of cycles with out_ready low
  int    reoffer   = 0;     // per mille of waiting cycles in which the offered block is replaced
  int    withdraw  = 0;     // per mille of waiting cycles in which the offer is withdrawn
  int    same_key  = 250;   // per mille of blocks that reuse the previous key
  bit    hold_offer = 0;    // keep a block offered whatever in_gap says
  bit    fips_source = 0;   // the source offers the example vectors in turn
  int    failures  = 0;
  bit    trace     = 0;

  function automatic void fail(input string text);
    $display("ERROR %0t: %s", $realtime, text);
    failures++;
    if (failures > 10) finish_run();
  endfunction

  // RANDOM NUMBERS
  logic [31:0] prng = 32'h2545_F491;

  function automatic logic [31:0] next_random();
    prng ^= prng << 13;
    prng ^= prng >> 17;
    prng ^= prng << 5;
    return prng;
  endfunction

  function automatic bit chance(input int per_mille);
    return per_mille > 0 && (next_random() % 1000) < per_mille;
  endfunction

  function automatic logic [127:0] random_block();
    logic [127:0] value;
    case (next_random() % 64)
      0:       value = '0;
      1:       value = '1;
      2:       value = 128'h1 << (next_random() % 128);
      default: value = {next_random(), next_random(), next_random(), next_random()};
    endcase
    return value;
  endfunction

  // EXAMPLE VECTORS
  // FIPS-197, Advanced Encryption Standard, Appendix B (cipher example) and Appendix C.1
  // (AES-128 example vectors), as key, plaintext and ciphertext.
  function automatic logic [383:0] fips_vector(input int index);
    if (index == 0)
      return {128'h2b7e151628aed2a6abf7158809cf4f3c, 128'h3243f6a8885a308d313198a2e0370734,
              128'h3925841d02dc09fbdc118597196a0b32};
    return {128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff,
            128'h69c4e0d86a7b0430d8cdb78070b4c55a};
  endfunction

  // SCOREBOARD
  logic [127:0] expected_q [$];
  longint       accepted_at_q [$];
  longint       stalls_at_q [$];
  int           index_q [$];

  longint cycle          = 0;
  longint stall_cycles   = 0;    // cycles with out_valid high and out_ready low
  int     accepted       = 0;
  int     delivered      = 0;
  int     dropped        = 0;    // in flight when a reset fell
  int     latency_max    = 0;
  int     resets         = 0;
  int     held_resets    = 0;    // resets with a block kept offered through them
  int     first_accepts  = 0;    // of those, resets whose first cycle of in_ready took the block
  longint progress_at    = 0;    // last cycle that took or delivered a block
  longint first_accept_at = 0;
  longint last_accept_at  = 0;
  bit     started        = 0;    // the first reset has fallen
  int     release_edges  = 0;    // rising edges since rst_n rose
  bit     ready_seen     = 0;    // in_ready has been 1 since the last release
  int     input_wait     = 0;    // edges with a block offered, out_ready high and none taken
  bit     late_reported  = 0;
  int     reset_falls    = 0;    // every fall of rst_n, the first one too

  logic [127:0] expected_next;

  always @(negedge rst_n) begin
    reset_falls++;
    release_edges = 0;
    ready_seen    = 0;
    input_wait    = 0;
    if (started) begin
      resets++;
      dropped += expected_q.size();
      expected_q.delete();
      accepted_at_q.delete();
      stalls_at_q.delete();
      index_q.delete();
      late_reported = 0;
      #0.01;
      if (in_ready !== 1'b0 || out_valid !== 1'b0)
        fail($sformatf("in_ready %b out_valid %b just after rst_n fell", in_ready, out_valid));
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (started) begin
      if (!rst_n) release_edges = 0;

      // Reset and synchronizer
      if (!rst_n || release_edges < READY_EDGE) begin
        if ((in_ready !== 1'b0 || out_valid !== 1'b0) && !rst_n)
          fail($sformatf("in_ready %b out_valid %b while rst_n is low", in_ready, out_valid));
        else if (in_ready !== 1'b0 || out_valid !== 1'b0)
          fail($sformatf("in_ready %b out_valid %b before rising edge %0d after reset release", in_ready, out_valid, release_edges + 1));
        ready_seen = 0;
        input_wait = 0;
      end else begin
        if ($isunknown(in_ready) || $isunknown(out_valid))
          fail($sformatf("in_ready %b out_valid %b after reset", in_ready, out_valid));
        if (release_edges == READY_EDGE && in_ready !== 1'b1)
          fail($sformatf("in_ready %b after rising edge %0d after reset release", in_ready, READY_EDGE));
        if (out_valid === 1'b1 && $isunknown(out_data)) fail($sformatf("out_data %h has unknown bits", out_data));

        // Output side
        if (out_valid === 1'b1) begin
          if (expected_q.size() == 0) begin
            fail($sformatf("out_valid with no block in flight, out_data %h", out_data));
          end else if (out_ready) begin
            int latency;
            latency = int'(cycle - accepted_at_q[0] - (stall_cycles - stalls_at_q[0]));
            if (trace) $display("%0t out   block %0d %h", $realtime, index_q[0], out_data);
            if (out_data !== expected_q[0])
              fail($sformatf("block %0d: out_data %h, expected %h", index_q[0], out_data, expected_q[0]));
            if (latency > latency_max) latency_max = latency;
            void'(expected_q.pop_front());
            void'(accepted_at_q.pop_front());
            void'(stalls_at_q.pop_front());
            void'(index_q.pop_front());
            delivered++;
            progress_at   = cycle;
            late_reported = 0;
          end
          if (!out_ready) stall_cycles++;
        end else if (expected_q.size() > 0 && !late_reported
                     && cycle - accepted_at_q[0] - (stall_cycles - stalls_at_q[0]) >= LATENCY_BOUND) begin
          fail($sformatf("block %0d not out %0d cycles after acceptance", index_q[0], LATENCY_BOUND));
          late_reported = 1;
        end

        // Input side
        if (in_valid && in_ready === 1'b1) begin
          if (!ready_seen && hold_offer) first_accepts++;
          if (accepted == 0) first_accept_at = cycle;
          last_accept_at = cycle;
          progress_at = cycle;
          if (trace) $display("%0t in    block %0d key %h data %h", $realtime, accepted, in_key, in_data);
          expected_q.push_back(expected_next);
          accepted_at_q.push_back(cycle);
          stalls_at_q.push_back(stall_cycles);
          index_q.push_back(accepted);
          accepted++;
          input_wait = 0;
        end else if (in_valid && out_ready) begin
          input_wait++;
          if (input_wait == LATENCY_BOUND)
            fail($sformatf("no block taken in %0d cycles with out_ready high", LATENCY_BOUND));
        end
        if (in_ready === 1'b1) ready_seen = 1;
      end

      if (rst_n) release_edges++;
    end
  end

  // Outputs must come from registers, so nothing may move them between clock edges while
  // the inputs change at the falling edge.
  logic         settled_in_ready;
  logic         settled_out_valid;
  logic [127:0] settled_out_data;
  bit           settled = 0;
  int           settled_falls;

  // A reset between the two samples may move the outputs.
  always @(posedge clk) begin
    if (started && settled && rst_n && reset_falls == settled_falls
        && (in_ready !== settled_in_ready || out_valid !== settled_out_valid || out_data !== settled_out_data))
      fail("in_ready, out_valid or out_data changed between clock edges");
    settled = 0;
    #(period_ns / 4.0);
    settled_in_ready  = in_ready;
    settled_out_valid = out_valid;
    settled_out_data  = out_data;
    settled_falls     = reset_falls;
    settled = 1;
  end

  // Holding while stalled
  logic         stalled = 0;
  logic [127:0] stalled_data;
  int           stalled_falls;

  always @(posedge clk) begin
    if (started && rst_n && stalled && reset_falls == stalled_falls
        && (out_valid !== 1'b1 || out_data !== stalled_data))
      fail($sformatf("stalled output moved: out_valid %b out_data %h, held %h", out_valid, out_data, stalled_data));
    stalled        = started && rst_n && out_valid === 1'b1 && !out_ready;
    stalled_data   = out_data;
    stalled_falls  = reset_falls;
  end

  // SOURCE
  int           offered    = 0;
  int           fips_index = 0;
  logic [127:0] last_key   = 128'h0;

  function automatic void new_offer();
    if (fips_source) begin
      {in_key, in_data, expected_next} = fips_vector(fips_index);
      fips_index = 1 - fips_index;
    end else begin
      in_key        = chance(same_key) ? last_key : random_block();
      in_data       = random_block();
      expected_next = cryptoeng_model::encrypt(in_key, in_data);
    end
    last_key = in_key;
  endfunction

  // The offer moves on at the falling edge after the rising edge that took it.
  bit took_input = 0;

  always begin
    @(posedge clk);
    took_input = rst_n && in_valid && in_ready === 1'b1;
    @(negedge clk);
    if (!started) begin
      in_valid = 1'b0;
    end else if (in_valid && !took_input) begin
      if (chance(withdraw) && !hold_offer) begin
        in_valid = 1'b0;
        offered--;
      end else if (chance(reoffer)) begin
        new_offer();
      end
    end else if (offered < n_blocks && (hold_offer || !chance(in_gap))) begin
      new_offer();
      in_valid = 1'b1;
      offered++;
    end else begin
      in_valid = 1'b0;
    end
  end

  // SINK
  int  stall_run    = 0;    // cycles left of a long stall
  bit  sink_stopped = 0;

  always @(negedge clk) begin
    if (sink_stopped) begin
      out_ready = 1'b0;
    end else if (stall_run > 0) begin
      stall_run--;
      out_ready = 1'b0;
    end else begin
      out_ready = !chance(out_stall);
    end
  end

  // RESET
  // A fraction of the period that keeps rst_n edges clear of both clock edges
  function automatic real edge_offset();
    return (next_random() % 2 ? 0.6 : 0.1) + 0.3 * real'(next_random() % 100) / 100.0;
  endfunction

  task automatic pulse_reset(input real offset, input int low_cycles, input real release_offset);
    @(posedge clk);
    #(period_ns * offset);
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #(period_ns * release_offset);
    rst_n = 1'b1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_accepted(input int count);
    while (accepted < count) @(posedge clk);
  endtask

  task automatic drain();
    int idle;
    idle = 0;
    while (expected_q.size() > 0 && idle < 4 * LATENCY_BOUND) begin
      @(posedge clk);
      idle++;
    end
    if (expected_q.size() > 0) fail($sformatf("%0d blocks never came out", expected_q.size()));
  endtask

  // Reset in mid-stream with the output stalled, so that the pipeline and the output
  // register are full when rst_n falls.
  task automatic reset_while_stalled();
    sink_stopped = 1;
    wait_cycles(3 * LATENCY_BOUND);
    if (out_valid !== 1'b1) fail("output not valid after a long stall with blocks offered");
    hold_offer = 1;
    held_resets++;
    pulse_reset(edge_offset(), 3, edge_offset());
    wait_cycles(LATENCY_BOUND);
    sink_stopped = 0;
    hold_offer = 0;
  endtask

  // A block is kept offered through reset, so it meets the first cycle of in_ready.
  task automatic reset_in_stream(input int low_cycles);
    hold_offer = 1;
    held_resets++;
    pulse_reset(edge_offset(), low_cycles, edge_offset());
    wait_cycles(READY_EDGE + 1);
    wait (ready_seen);
    hold_offer = 0;
  endtask

  // FINISH
  // Several processes may fail in one time step, and $finish lets the step run out, so only
  // the first call reports.
  bit finished = 0;

  function automatic void finish_run();
    if (finished) return;
    finished = 1;
    $display("FIGURE cycles %0d", cycle);
    $display("blocks: %0d offered, %0d accepted, %0d delivered, %0d dropped by %0d resets; %0d stall cycles; latency at most %0d cycles besides stalls",
             offered, accepted, delivered, dropped, resets, stall_cycles, latency_max);
    if (failures == 0) $display("BENCH PASS");
    else               $display("BENCH FAIL");
    $finish;
  endfunction

  // MAIN
  initial begin
    int model_errors;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    prng = prng ^ (32'(seed) * 32'h9E37_79B9);

    model_errors = cryptoeng_model::self_check();
    if (model_errors != 0) fail($sformatf("reference model disagrees with FIPS-197 on %0d figures", model_errors));

    if (test == "fips") begin
      fips_source = 1;
      n_blocks    = 1;
    end else if (test == "random") begin
      n_blocks = 1000;
    end else if (test == "stall") begin
      n_blocks  = 600;
      in_gap    = 300;
      out_stall = 350;
      reoffer   = 150;
      withdraw  = 50;
    end else if (test == "reset") begin
      n_blocks  = 500;
      in_gap    = 100;
      out_stall = 100;
    end else if (test == "workload") begin
      n_blocks = 1 << 30;
      same_key = 0;
    end else begin
      fail($sformatf("unknown test %s", test));
      finish_run();
    end

    // The flip-flops start at random values in gate-level runs, so rst_n falls only once
    // the clock has run a few cycles.
    wait_cycles(4);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    #0.01;
    started = 1;
    wait_cycles(3);
    #(period_ns * 0.6);
    rst_n = 1'b1;

    if (test == "fips") begin
      // each vector alone, then back to back
      wait_accepted(1);
      drain();
      n_blocks = 2;
      wait_accepted(2);
      drain();
      n_blocks = 22;
      wait_accepted(22);
    end else if (test == "stall") begin
      wait_accepted(n_blocks / 3);
      stall_run = 2 * LATENCY_BOUND;
      wait_accepted(2 * n_blocks / 3);
      out_stall = 900;
      in_gap    = 0;
    end else if (test == "reset") begin
      wait_accepted(n_blocks / 6);
      reset_in_stream(1);
      wait_accepted(2 * n_blocks / 6);
      reset_in_stream(4);
      wait_accepted(3 * n_blocks / 6);
      reset_while_stalled();
      wait_accepted(4 * n_blocks / 6);

      // rst_n low for less than a cycle, between two edges
      hold_offer = 1;
      held_resets++;
      @(posedge clk);
      #(period_ns * 0.2);
      rst_n = 1'b0;
      #(period_ns * 0.4);
      rst_n = 1'b1;
      wait (ready_seen);
      hold_offer = 0;
      wait_accepted(5 * n_blocks / 6);

      // rst_n falls again while the synchronizer is releasing
      hold_offer = 1;
      held_resets++;
      pulse_reset(0.3, 2, 0.7);
      wait_cycles(1);
      pulse_reset(0.7, 1, 0.3);
      wait (ready_seen);
      hold_offer = 0;
      if (first_accepts != held_resets)
        fail($sformatf("%0d of %0d resets met a block in their first cycle of in_ready", first_accepts, held_resets));
    end else if (test == "workload") begin
      wait_cycles(3000);
      n_blocks = offered;
    end

    while (offered < n_blocks || in_valid) @(posedge clk);
    stall_run = 0;
    out_stall = 0;
    drain();
    wait_cycles(2 * LATENCY_BOUND);
    if (accepted != delivered + dropped)
      fail($sformatf("%0d blocks accepted, but %0d delivered and %0d dropped", accepted, delivered, dropped));
    if (test == "stall" && stall_cycles < 500) fail("the stall run stalled the output too little");
    if (test == "reset" && dropped == 0) fail("the resets dropped no block in flight");

    // Every stage slot frees at least once in ROUNDS cycles, so a block offered in every
    // cycle to an output that is always ready is taken at least that often.
    if (test == "workload" && last_accept_at - first_accept_at > ROUNDS * (accepted - 1))
      fail($sformatf("%0d blocks taken in %0d cycles, fewer than one in %0d", accepted,
                     last_accept_at - first_accept_at + 1, ROUNDS));
    finish_run();
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle - progress_at > 2000) begin
      fail($sformatf("no block taken or delivered for 2000 cycles, %0d in flight", expected_q.size()));
      finish_run();
    end
  end

endmodule
