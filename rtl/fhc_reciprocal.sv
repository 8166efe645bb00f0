// Reciprocal of the gain denominator
module fhc_reciprocal
  import fhc_reciprocal_table::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        d_valid,
  input  logic [30:0] d,
  output logic        r_valid,
  output logic [2:0]  s_offset,
  output logic [16:0] r
);

  localparam logic [17:0] C0 = 18'd64621;
  localparam logic signed [17:0] K1 = 18'sd52694;
  localparam logic signed [17:0] K2 = 18'sd21457;

  logic [6:0]  valid;
  logic [2:0]  offset [7];
  logic [16:0] t;
  logic [6:0]  segment [2:3];
  logic [35:0] square_sum;
  logic [35:0] square_carry;
  logic [35:0] linear_sum;
  logic [35:0] linear_carry;
  logic [35:0] quadratic_sum;
  logic [35:0] quadratic_carry;
  logic [16:0] tt;
  logic [16:0] linear;
  logic [16:0] quadratic;
  logic signed [18:0] first_value;
  logic signed [10:0] table_difference;
  logic signed [18:0] corrected;
  logic signed [19:0] total;

  // Move the valid flag and s - 23 along the stages
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[5:0], d_valid};
    end
  end

  always_ff @(posedge clk) begin
    for (int stage = 1; stage < 7; stage++) begin
      offset[stage] <= offset[stage-1];
    end
  end

  // Find the leading one (bit 23 to 30) and take the 17 bits below it
  always_ff @(posedge clk) begin
    logic [2:0]  position;
    logic [37:0] normalized;
    position = 3'd0;
    for (int bit_index = 24; bit_index <= 30; bit_index++) begin
      if (d[bit_index]) begin
        position = 3'(bit_index - 23);
      end
    end
    normalized = 38'(d) << (3'd7 - position);
    t <= normalized[29:13];
    offset[0] <= position;
  end

  // Form t t and K1 t
  fhc_tracker_multiplier #(.A_WIDTH(18)) u_square (
    .clk    (clk),
    .a      ({1'b0, t}),
    .b      ({1'b0, t}),
    .negate (1'b0),
    .addend ('0),
    .sum    (square_sum),
    .carry  (square_carry)
  );

  fhc_tracker_multiplier #(.A_WIDTH(18)) u_linear (
    .clk    (clk),
    .a      ({1'b0, t}),
    .b      (K1),
    .negate (1'b0),
    .addend ('0),
    .sum    (linear_sum),
    .carry  (linear_carry)
  );

  always_ff @(posedge clk) begin
    segment[2] <= t[16:10];
    segment[3] <= segment[2];
  end

  // Truncate both products by 17 bits
  always_ff @(posedge clk) begin
    logic [35:0] square;
    logic [35:0] product;
    square = square_sum + square_carry;
    product = linear_sum + linear_carry;
    tt <= square[33:17];
    linear <= product[33:17];
  end

  // Form K2 tt, the first value and the table difference
  fhc_tracker_multiplier #(.A_WIDTH(18)) u_quadratic (
    .clk    (clk),
    .a      ({1'b0, tt}),
    .b      (K2),
    .negate (1'b0),
    .addend ('0),
    .sum    (quadratic_sum),
    .carry  (quadratic_carry)
  );

  always_ff @(posedge clk) begin
    first_value <= signed'({1'b0, C0}) - signed'({2'b0, linear});
    table_difference <= difference(segment[3]);
  end

  always_ff @(posedge clk) begin
    logic [35:0] product;
    product = quadratic_sum + quadratic_carry;
    quadratic <= product[33:17];
    corrected <= first_value + 19'(table_difference);
  end

  // Add the second-order term, then clamp to 32768 .. 65536
  always_ff @(posedge clk) begin
    total <= 20'(corrected) + signed'({3'b0, quadratic});
  end

  always_ff @(posedge clk) begin
    if (total > 20'sd65536) begin
      r <= 17'd65536;
    end else if (total < 20'sd32768) begin
      r <= 17'd32768;
    end else begin
      r <= total[16:0];
    end
  end

  assign r_valid = valid[6];
  assign s_offset = offset[6];

endmodule
