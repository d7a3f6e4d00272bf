package cryptoeng_model;

  // Byte k of a 128-bit block is bits [127-8k -: 8], and byte 4c+r sits in row r, column c.

  // FIELD ARITHMETIC
  // GF(2^8) modulo m(x) = x^8 + x^4 + x^3 + x + 1, in the polynomial basis.
  function automatic logic [7:0] xtime(input logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] power;
    product = 8'h00;
    power   = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product ^= power;
      power = xtime(power);
    end
    return product;
  endfunction

  // a^254, which is the inverse for every nonzero a and maps 0 to 0 as SubBytes requires
  function automatic logic [7:0] gf_inverse(input logic [7:0] a);
    logic [7:0] exponent;
    logic [7:0] result;
    logic [7:0] square;
    exponent = 8'd254;
    result   = 8'h01;
    square   = a;
    for (int i = 0; i < 8; i++) begin
      if (exponent[i]) result = gf_multiply(result, square);
      square = gf_multiply(square, square);
    end
    return result;
  endfunction

  // S-BOX
  function automatic logic [7:0] affine(input logic [7:0] b);
    logic [7:0] constant;
    logic [7:0] result;
    constant = 8'h63;
    for (int i = 0; i < 8; i++)
      result[i] = b[i] ^ b[(i + 4) % 8] ^ b[(i + 5) % 8] ^ b[(i + 6) % 8] ^ b[(i + 7) % 8] ^ constant[i];
    return result;
  endfunction

  // The table is worked out at elaboration, from the field inverse and the affine map.
  function automatic logic [255:0][7:0] sbox_table();
    logic [255:0][7:0] table_bytes;
    for (int i = 0; i < 256; i++) table_bytes[i] = affine(gf_inverse(8'(i)));
    return table_bytes;
  endfunction

  localparam logic [2047:0] SBOX = sbox_table();

  function automatic logic [7:0] sbox(input logic [7:0] a);
    return SBOX[8 * a +: 8];
  endfunction

  // KEY EXPANSION
  function automatic logic [31:0] sub_word(input logic [31:0] word);
    return {sbox(word[31:24]), sbox(word[23:16]), sbox(word[15:8]), sbox(word[7:0])};
  endfunction

  typedef logic [10:0][127:0] round_keys_t;

  function automatic round_keys_t expand_key(input logic [127:0] key);
    /*verilator no_inline_task*/
    logic [31:0] words [44];
    logic [31:0] temp;
    logic [7:0]  rcon;
    round_keys_t round_keys;
    rcon = 8'h01;
    for (int i = 0; i < 4; i++) words[i] = key[127 - 32 * i -: 32];
    for (int i = 4; i < 44; i++) begin
      temp = words[i - 1];
      if (i % 4 == 0) begin
        temp = sub_word({temp[23:0], temp[31:24]}) ^ {rcon, 24'h0};
        rcon = xtime(rcon);
      end
      words[i] = words[i - 4] ^ temp;
    end
    for (int r = 0; r < 11; r++)
      round_keys[r] = {words[4 * r], words[4 * r + 1], words[4 * r + 2], words[4 * r + 3]};
    return round_keys;
  endfunction

  // ROUND STEPS
  function automatic logic [7:0] get_byte(input logic [127:0] state, input int index);
    return state[127 - 8 * index -: 8];
  endfunction

  function automatic logic [127:0] sub_bytes(input logic [127:0] state);
    /*verilator no_inline_task*/
    logic [127:0] result;
    for (int k = 0; k < 16; k++) result[127 - 8 * k -: 8] = sbox(get_byte(state, k));
    return result;
  endfunction

  function automatic logic [127:0] shift_rows(input logic [127:0] state);
    /*verilator no_inline_task*/
    logic [127:0] result;
    for (int c = 0; c < 4; c++)
      for (int r = 0; r < 4; r++)
        result[127 - 8 * (4 * c + r) -: 8] = get_byte(state, 4 * ((c + r) % 4) + r);
    return result;
  endfunction

  function automatic logic [127:0] mix_columns(input logic [127:0] state);
    /*verilator no_inline_task*/
    logic [127:0] result;
    logic [7:0]   a [4];
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 4; r++) a[r] = get_byte(state, 4 * c + r);
      for (int r = 0; r < 4; r++)
        result[127 - 8 * (4 * c + r) -: 8] = xtime(a[r]) ^ xtime(a[(r + 1) % 4]) ^ a[(r + 1) % 4]
                                             ^ a[(r + 2) % 4] ^ a[(r + 3) % 4];
    end
    return result;
  endfunction

  // CIPHER
  function automatic logic [127:0] encrypt(input logic [127:0] key, input logic [127:0] plaintext);
    /*verilator no_inline_task*/
    round_keys_t  round_keys;
    logic [127:0] state;
    round_keys = expand_key(key);
    state = plaintext ^ round_keys[0];
    for (int round = 1; round <= 10; round++) begin
      state = shift_rows(sub_bytes(state));
      if (round < 10) state = mix_columns(state);
      state ^= round_keys[round];
    end
    return state;
  endfunction

  // SELF-CHECK
  // Figures from FIPS-197, Advanced Encryption Standard: the products of Section 4.2 and
  // 4.2.1, the S-box entry of Section 5.1.1, the last round key of Appendix A.1, and the
  // cipher examples of Appendix B and Appendix C.1. Returns the number of mismatches.
  function automatic int self_check();
    /*verilator no_inline_task*/
    round_keys_t round_keys;
    int errors;
    errors = 0;
    if (gf_multiply(8'h57, 8'h83) != 8'hc1) errors++;
    if (gf_multiply(8'h57, 8'h13) != 8'hfe) errors++;
    if (gf_multiply(8'h53, gf_inverse(8'h53)) != 8'h01) errors++;
    if (sbox(8'h53) != 8'hed) errors++;
    if (sbox(8'h00) != 8'h63) errors++;
    round_keys = expand_key(128'h2b7e151628aed2a6abf7158809cf4f3c);
    if (round_keys[10] != 128'hd014f9a8c9ee2589e13f0cc8b6630ca6) errors++;
    if (encrypt(128'h2b7e151628aed2a6abf7158809cf4f3c, 128'h3243f6a8885a308d313198a2e0370734)
        != 128'h3925841d02dc09fbdc118597196a0b32) errors++;
    if (encrypt(128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff)
        != 128'h69c4e0d86a7b0430d8cdb78070b4c55a) errors++;
    return errors;
  endfunction

endpackage
