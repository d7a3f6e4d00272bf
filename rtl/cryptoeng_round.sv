// One AES-128 round with the next round key expanded beside it.
module cryptoeng_round (
  input  logic [127:0] state,
  input  logic [127:0] key,         // round key already added to state
  input  logic [7:0]   rcon,
  input  logic         final_round, // MixColumns left out
  output logic [127:0] state_next,
  output logic [127:0] key_next
);

  // Byte n of FIPS-197's sequence is bits [127-8n -: 8], and the state's row r, column c
  // is byte r + 4c.
  function automatic logic [7:0] xtime(input logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
  endfunction

  // KEY EXPANSION
  logic [3:0][31:0] word;
  logic [31:0]      rotated, substituted;
  logic [3:0][31:0] word_next;

  assign word = {key[31:0], key[63:32], key[95:64], key[127:96]};
  assign rotated = {word[3][23:0], word[3][31:24]};

  for (genvar b = 0; b < 4; b++) begin : g_key_sbox
    cryptoeng_sbox u_sbox (.in(rotated[8*b +: 8]), .out(substituted[8*b +: 8]));
  end

  assign word_next[0] = word[0] ^ substituted ^ {rcon, 24'h0};
  assign word_next[1] = word[1] ^ word_next[0];
  assign word_next[2] = word[2] ^ word_next[1];
  assign word_next[3] = word[3] ^ word_next[2];
  assign key_next     = {word_next[0], word_next[1], word_next[2], word_next[3]};

  // SUBBYTES
  logic [127:0] substituted_state;

  for (genvar n = 0; n < 16; n++) begin : g_sbox
    cryptoeng_sbox u_sbox (.in(state[127-8*n -: 8]), .out(substituted_state[127-8*n -: 8]));
  end

  // SHIFTROWS
  logic [15:0][7:0] shifted;

  for (genvar r = 0; r < 4; r++) begin : g_row
    for (genvar c = 0; c < 4; c++) begin : g_column
      assign shifted[r + 4*c] = substituted_state[127-8*(r + 4*((c + r) % 4)) -: 8];
    end
  end

  // MIXCOLUMNS AND ADDROUNDKEY
  logic [15:0][7:0] mixed;

  for (genvar c = 0; c < 4; c++) begin : g_mix
    for (genvar r = 0; r < 4; r++) begin : g_row
      // 2*a[r] + 3*a[r+1] + a[r+2] + a[r+3]
      assign mixed[r + 4*c] = xtime(shifted[r + 4*c]) ^ xtime(shifted[(r+1)%4 + 4*c])
                            ^ shifted[(r+1)%4 + 4*c] ^ shifted[(r+2)%4 + 4*c] ^ shifted[(r+3)%4 + 4*c];
    end
  end

  for (genvar n = 0; n < 16; n++) begin : g_add_key
    assign state_next[127-8*n -: 8] = (final_round ? shifted[n] : mixed[n]) ^ key_next[127-8*n -: 8];
  end

endmodule
