// AES S-box computed in the composite field GF((2^4)^2), with no lookup table.
module cryptoeng_sbox (
  input  logic [7:0] in,
  output logic [7:0] out
);

  // FIELDS
  // GF(2^4) is GF(2)[x]/(x^4 + x + 1). GF(2^8) is GF(2^4)[y]/(y^2 + y + LAMBDA), with an
  // element a*y + b held as {a, b}. Row r of a matrix is byte r of its constant, and output
  // bit r is the parity of that row ANDed with the input.
  localparam logic [3:0]  LAMBDA       = 4'hc;
  // Image of the AES element 0x02 is the composite element 0x34, a root of 0x11b.
  localparam logic [63:0] TO_COMPOSITE = 64'ha00c72aec44abc91;
  // The affine map of SubBytes after the map back from the composite field
  localparam logic [63:0] AFFINE_FROM  = 64'h96b04e0d53872133;
  localparam logic [7:0]  AFFINE_CONST = 8'h63;

  function automatic logic [7:0] bit_matrix(input logic [63:0] rows, input logic [7:0] x);
    for (int r = 0; r < 8; r++) begin
      bit_matrix[r] = ^(rows[8*r +: 8] & x);
    end
  endfunction

  function automatic logic [3:0] gf16_mul(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] product;
    product = '0;
    for (int i = 0; i < 4; i++) begin
      if (b[i]) product = product ^ (7'(a) << i);
    end
    for (int i = 6; i >= 4; i--) begin
      if (product[i]) product = product ^ (7'b0010011 << (i - 4));
    end
    return product[3:0];
  endfunction

  function automatic logic [3:0] gf16_square(input logic [3:0] a);
    return gf16_mul(a, a);
  endfunction

  // a^14, the inverse of a (0 maps to 0)
  function automatic logic [3:0] gf16_inverse(input logic [3:0] a);
    logic [3:0] a2, a4, a8;
    a2 = gf16_square(a);
    a4 = gf16_square(a2);
    a8 = gf16_square(a4);
    return gf16_mul(gf16_mul(a2, a4), a8);
  endfunction

  // INVERSION
  // (a*y + b)^-1 = (a*y + a + b) / (a^2 * LAMBDA + a*b + b^2)
  logic [7:0] composite;
  logic [3:0] high, low, norm, norm_inverse;
  logic [7:0] inverse;

  assign composite    = bit_matrix(TO_COMPOSITE, in);
  assign high         = composite[7:4];
  assign low          = composite[3:0];
  assign norm         = gf16_mul(gf16_square(high), LAMBDA) ^ gf16_mul(high, low) ^ gf16_square(low);
  assign norm_inverse = gf16_inverse(norm);
  assign inverse      = {gf16_mul(high, norm_inverse), gf16_mul(high ^ low, norm_inverse)};

  // AFFINE MAP
  assign out = bit_matrix(AFFINE_FROM, inverse) ^ AFFINE_CONST;

endmodule
