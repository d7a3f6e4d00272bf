// Two-clock block with a clock mux, reconvergent datapath stages and a port feedthrough.
module tiny #(
  parameter WIDTH = 16
) (
  input  wire             clk_a,
  input  wire             clk_b,
  input  wire             sel_b,     // mixed domain runs on clk_b when set
  input  wire             rst_n,     // asynchronous, clk_a domain
  input  wire [WIDTH-1:0] din,
  input  wire [WIDTH-1:0] bin,
  input  wire             thru_in,
  output wire             thru_out,
  output wire [WIDTH-1:0] dout,
  output wire [WIDTH-1:0] bout
);

  function automatic [WIDTH-1:0] rotl(input [WIDTH-1:0] value, input integer amount);
    rotl = (value << amount) | (value >> (WIDTH - amount));
  endfunction

  reg [WIDTH-1:0] a1, a2, a3;
  reg [WIDTH-1:0] b1, b2;
  reg             sync1, sync2;
  reg [WIDTH-1:0] m1, m2, m3, m4;

  wire clk_m = sel_b ? clk_b : clk_a;

  assign thru_out = thru_in;

  // DOMAIN A
  always @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      a1 <= {WIDTH{1'b0}};
      a2 <= {WIDTH{1'b0}};
      a3 <= {WIDTH{1'b0}};
    end else begin
      a1 <= din;
      a2 <= (a1 + rotl(a1, 3)) ^ (a1 & rotl(a1, WIDTH - 5));
      a3 <= (a2 + a1) ^ rotl(a2, 7);
    end
  end

  // DOMAIN B
  always @(posedge clk_b) begin
    b1    <= bin;
    b2    <= (b1 ^ rotl(b1, 1)) + {b1[WIDTH-2:0], sync2};
    sync1 <= m4[0];
    sync2 <= sync1;
  end

  assign bout = b2;

  // MIXED DOMAIN
  always @(posedge clk_m) begin
    m1 <= a3;
    m2 <= (m1 + rotl(m1, 2)) ^ b2;
    m3 <= m2;
    m4 <= m3 ^ {m3[0], m3[WIDTH-1:1]};
  end

  assign dout = m4;

endmodule
