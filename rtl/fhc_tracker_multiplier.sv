// Tracker multiplier
module fhc_tracker_multiplier #(
  parameter int A_WIDTH = 32,
  parameter int WIDTH = A_WIDTH + 18
) (
  input  logic                       clk,
  input  logic signed [A_WIDTH-1:0]  a,
  input  logic signed [17:0]         b,
  input  logic                       negate,
  input  logic [WIDTH-1:0]           addend,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  localparam int DIGITS = 9;

  logic [18:0]      b_extended;
  logic [WIDTH-1:0] rows [DIGITS + 2];
  logic [WIDTH-1:0] correction;
  logic [WIDTH-1:0] level_1 [8];
  logic [WIDTH-1:0] level_2 [6];
  logic [WIDTH-1:0] level_3 [4];
  logic [WIDTH-1:0] level_4 [3];

  // Add three rows into a sum row and a carry row
  function automatic logic [2*WIDTH-1:0] compress(
    input logic [WIDTH-1:0] x,
    input logic [WIDTH-1:0] y,
    input logic [WIDTH-1:0] z
  );
    logic [WIDTH-1:0] row_sum;
    logic [WIDTH-1:0] row_carry;
    row_sum = x ^ y ^ z;
    row_carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {row_carry, row_sum};
  endfunction

  // Form radix-4 Booth partial products
  // Each row keeps its sign bit inverted and the constant below restores the
  // sign extension, so no row needs its upper bits. Negating every digit
  // negates the product. All rows are taken modulo 2^WIDTH, so a caller can
  // add several products in carry-save form when WIDTH holds their sum.
  always_comb begin
    b_extended = {b, 1'b0};
    correction = '0;
    for (int i = 0; i < DIGITS; i++) begin
      logic               one;
      logic               two;
      logic               negative;
      logic [A_WIDTH:0]   magnitude;
      logic [A_WIDTH:0]   partial;
      one = b_extended[2*i+1] ^ b_extended[2*i];
      two = (b_extended[2*i+2] & ~b_extended[2*i+1] & ~b_extended[2*i])
          | (~b_extended[2*i+2] & b_extended[2*i+1] & b_extended[2*i]);
      negative = b_extended[2*i+2] ^ negate;
      magnitude = '0;
      if (one) begin
        magnitude = {a[A_WIDTH-1], a};
      end
      if (two) begin
        magnitude = {a, 1'b0};
      end
      partial = negative ? ~magnitude : magnitude;
      partial[A_WIDTH] = ~partial[A_WIDTH];
      rows[i] = WIDTH'(partial) << (2 * i);
      correction[2*i] = negative;
      correction = correction - (WIDTH'(1) << (A_WIDTH + 2 * i));
    end
    rows[DIGITS] = correction;
    rows[DIGITS+1] = addend;
  end

  // Reduce eleven rows to three
  always_comb begin
    {level_1[1], level_1[0]} = compress(rows[0], rows[1], rows[2]);
    {level_1[3], level_1[2]} = compress(rows[3], rows[4], rows[5]);
    {level_1[5], level_1[4]} = compress(rows[6], rows[7], rows[8]);
    level_1[6] = rows[9];
    level_1[7] = rows[10];
    {level_2[1], level_2[0]} = compress(level_1[0], level_1[1], level_1[2]);
    {level_2[3], level_2[2]} = compress(level_1[3], level_1[4], level_1[5]);
    level_2[4] = level_1[6];
    level_2[5] = level_1[7];
    {level_3[1], level_3[0]} = compress(level_2[0], level_2[1], level_2[2]);
    {level_3[3], level_3[2]} = compress(level_2[3], level_2[4], level_2[5]);
    {level_4[1], level_4[0]} = compress(level_3[0], level_3[1], level_3[2]);
    level_4[2] = level_3[3];
  end

  // Register the product in carry-save form
  always_ff @(posedge clk) begin
    {carry, sum} <= compress(level_4[0], level_4[1], level_4[2]);
  end

endmodule
