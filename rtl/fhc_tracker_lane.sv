// Tracker multiply-accumulate lane
module fhc_tracker_lane
  import fhc_tracker_pkg::*;
(
  input  logic               clk,
  input  logic               reset,

  // operation
  input  logic               issue,
  input  logic signed [31:0] a_re,
  input  logic signed [31:0] a_im,
  input  logic signed [17:0] b_re,
  input  logic signed [17:0] b_im,
  input  logic [3:0]         negate,
  input  logic signed [31:0] init_re,
  input  logic signed [31:0] init_im,
  input  logic               init_shift,
  input  lane_tag_t          tag,

  // update constants
  input  logic [2:0]         gain_shift,
  input  logic [17:0]        beta,
  input  logic [17:0]        beta_inv,

  // rounded results
  output logic               result_valid,
  output lane_tag_t          result_tag,
  output logic signed [33:0] result_re,
  output logic signed [33:0] result_im,

  // denominator of the gain
  output logic               d_valid,
  output logic [30:0]        d,
  output logic               q_negative,

  // scaled correlation entries
  output logic               entry_valid,
  output logic [5:0]         entry_index,
  output logic [63:0]        entry
);

  localparam int PRODUCT = 51;
  localparam int ACCUMULATOR = 54;
  localparam int ROUNDED = 41;
  localparam int SCALED = 52;

  // operand registers
  logic               issue_valid;
  lane_tag_t          issue_tag;
  logic signed [31:0] operand_a_re;
  logic signed [31:0] operand_a_im;
  logic signed [17:0] operand_b_re;
  logic signed [17:0] operand_b_im;
  logic [3:0]         operand_negate;
  logic signed [31:0] operand_init_re;
  logic signed [31:0] operand_init_im;
  logic               operand_init_shift;

  logic [PRODUCT-1:0] addend_re;
  logic [PRODUCT-1:0] addend_im;
  logic [PRODUCT-1:0] rr_sum;
  logic [PRODUCT-1:0] rr_carry;
  logic [PRODUCT-1:0] ii_sum;
  logic [PRODUCT-1:0] ii_carry;
  logic [PRODUCT-1:0] ir_sum;
  logic [PRODUCT-1:0] ir_carry;
  logic [PRODUCT-1:0] ri_sum;
  logic [PRODUCT-1:0] ri_carry;
  logic               multiply_valid;
  lane_tag_t          multiply_tag;

  logic [PRODUCT-1:0] merge_re_sum;
  logic [PRODUCT-1:0] merge_re_carry;
  logic [PRODUCT-1:0] merge_im_sum;
  logic [PRODUCT-1:0] merge_im_carry;
  logic               merge_valid;
  lane_tag_t          merge_tag;

  logic signed [PRODUCT-1:0] product_re;
  logic signed [PRODUCT-1:0] product_im;
  logic                      product_valid;
  lane_tag_t                 product_tag;

  logic signed [ACCUMULATOR-1:0] accumulator_re [2];
  logic signed [ACCUMULATOR-1:0] accumulator_im [2];
  logic signed [ACCUMULATOR-1:0] base_re;
  logic signed [ACCUMULATOR-1:0] base_im;
  logic                          sum_valid;
  lane_tag_t                     sum_tag;

  logic [4:0]                    shift;
  logic signed [ACCUMULATOR-1:0] total_re;
  logic signed [ACCUMULATOR-1:0] total_im;
  logic signed [ROUNDED-1:0]     fraction_re;
  logic signed [ROUNDED-1:0]     fraction_im;
  logic signed [ROUNDED-1:0]     rounded_re;
  logic signed [ROUNDED-1:0]     rounded_im;
  logic                          rounded_valid;
  lane_tag_t                     rounded_tag;
  logic                          rounded_negative;

  logic signed [ROUNDED:0]       d_sum;
  logic                          d_sum_valid;
  logic                          d_sum_negative;

  logic [SCALED-1:0]             scale_re_sum;
  logic [SCALED-1:0]             scale_re_carry;
  logic [SCALED-1:0]             scale_im_sum;
  logic [SCALED-1:0]             scale_im_carry;
  logic                          scale_valid;
  logic [5:0]                    scale_index;
  logic signed [SCALED-1:0]      scaled_re;
  logic signed [SCALED-1:0]      scaled_im;
  logic                          scaled_valid;
  logic [5:0]                    scaled_index;
  logic signed [36:0]            scaled_rounded_re;
  logic signed [36:0]            scaled_rounded_im;
  logic                          scaled_rounded_valid;
  logic [5:0]                    scaled_rounded_index;

  // Saturate a rounded value to a width of 16, 18, 32 or 34 bits
  function automatic logic signed [33:0] saturate(input logic signed [ROUNDED-1:0] value, input int width);
    logic signed [ROUNDED-1:0] high;
    logic signed [ROUNDED-1:0] low;
    high = (ROUNDED'(1) <<< (width - 1)) - ROUNDED'(1);
    low = -(ROUNDED'(1) <<< (width - 1));
    if (value > high) begin
      return 34'(high);
    end
    if (value < low) begin
      return 34'(low);
    end
    return 34'(value);
  endfunction

  // Capture the operation
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issue_tag <= tag;
      operand_a_re <= a_re;
      operand_a_im <= a_im;
      operand_b_re <= b_re;
      operand_b_im <= b_im;
      operand_negate <= negate;
      operand_init_re <= init_re;
      operand_init_im <= init_im;
      operand_init_shift <= init_shift;
    end
  end

  // Multiply: re = rr + ii, im = ir + ri, the initial value added in carry-save form
  assign addend_re = PRODUCT'(operand_init_re) <<< (operand_init_shift ? 15 : 14);
  assign addend_im = PRODUCT'(operand_init_im) <<< (operand_init_shift ? 15 : 14);

  fhc_tracker_multiplier #(.A_WIDTH(32), .WIDTH(PRODUCT)) u_multiply_rr (
    .clk    (clk),
    .a      (operand_a_re),
    .b      (operand_b_re),
    .negate (operand_negate[0]),
    .addend (addend_re),
    .sum    (rr_sum),
    .carry  (rr_carry)
  );

  fhc_tracker_multiplier #(.A_WIDTH(32), .WIDTH(PRODUCT)) u_multiply_ii (
    .clk    (clk),
    .a      (operand_a_im),
    .b      (operand_b_im),
    .negate (operand_negate[1]),
    .addend ('0),
    .sum    (ii_sum),
    .carry  (ii_carry)
  );

  fhc_tracker_multiplier #(.A_WIDTH(32), .WIDTH(PRODUCT)) u_multiply_ir (
    .clk    (clk),
    .a      (operand_a_im),
    .b      (operand_b_re),
    .negate (operand_negate[2]),
    .addend (addend_im),
    .sum    (ir_sum),
    .carry  (ir_carry)
  );

  fhc_tracker_multiplier #(.A_WIDTH(32), .WIDTH(PRODUCT)) u_multiply_ri (
    .clk    (clk),
    .a      (operand_a_re),
    .b      (operand_b_im),
    .negate (operand_negate[3]),
    .addend ('0),
    .sum    (ri_sum),
    .carry  (ri_carry)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      multiply_valid <= 1'b0;
    end else begin
      multiply_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    multiply_tag <= issue_tag;
  end

  // Merge the two products of each part
  always_ff @(posedge clk) begin
    logic [PRODUCT-1:0] partial_sum;
    logic [PRODUCT-1:0] partial_carry;
    partial_sum = rr_sum ^ rr_carry ^ ii_sum;
    partial_carry = ((rr_sum & rr_carry) | (rr_sum & ii_sum) | (rr_carry & ii_sum)) << 1;
    merge_re_sum <= partial_sum ^ partial_carry ^ ii_carry;
    merge_re_carry <= ((partial_sum & partial_carry) | (partial_sum & ii_carry) | (partial_carry & ii_carry)) << 1;
    partial_sum = ir_sum ^ ir_carry ^ ri_sum;
    partial_carry = ((ir_sum & ir_carry) | (ir_sum & ri_sum) | (ir_carry & ri_sum)) << 1;
    merge_im_sum <= partial_sum ^ partial_carry ^ ri_carry;
    merge_im_carry <= ((partial_sum & partial_carry) | (partial_sum & ri_carry) | (partial_carry & ri_carry)) << 1;
    merge_tag <= multiply_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= multiply_valid;
    end
  end

  // Resolve the carries
  always_ff @(posedge clk) begin
    product_re <= merge_re_sum + merge_re_carry;
    product_im <= merge_im_sum + merge_im_carry;
    product_tag <= merge_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= merge_valid;
    end
  end

  // Accumulate
  always_comb begin
    base_re = '0;
    base_im = '0;
    if (!product_tag.first) begin
      base_re = accumulator_re[product_tag.accumulator];
      base_im = accumulator_im[product_tag.accumulator];
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      accumulator_re[product_tag.accumulator] <= base_re + ACCUMULATOR'(product_re);
      accumulator_im[product_tag.accumulator] <= base_im + ACCUMULATOR'(product_im);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid & product_tag.last;
    end
  end

  always_ff @(posedge clk) begin
    sum_tag <= product_tag;
  end

  // Round a finished sum
  always_comb begin
    case (sum_tag.destination)
      DEST_Y: shift = 5'd16;
      DEST_G: shift = 5'd24 + 5'(gain_shift);
      DEST_T: shift = 5'd15;
      DEST_W: shift = 5'd15;
      default: shift = 5'd14;
    endcase
    total_re = accumulator_re[sum_tag.accumulator];
    total_im = accumulator_im[sum_tag.accumulator];
    fraction_re = ROUNDED'(total_re >>> 13) >>> (shift - 5'd14);
    fraction_im = ROUNDED'(total_im >>> 13) >>> (shift - 5'd14);
  end

  // Halve and add the dropped bit as two steps, so the shift stays arithmetic
  always_ff @(posedge clk) begin
    logic signed [ROUNDED-1:0] half;
    logic signed [ROUNDED-1:0] bit_re;
    logic signed [ROUNDED-1:0] bit_im;
    half = fraction_re >>> 1;
    bit_re = ROUNDED'(signed'({1'b0, fraction_re[0]}));
    rounded_re <= half + bit_re;
    half = fraction_im >>> 1;
    bit_im = ROUNDED'(signed'({1'b0, fraction_im[0]}));
    rounded_im <= half + bit_im;
    rounded_tag <= sum_tag;
    rounded_negative <= total_re[ACCUMULATOR-1];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rounded_valid <= 1'b0;
    end else begin
      rounded_valid <= sum_valid;
    end
  end

  // Saturate to the width of the destination
  always_ff @(posedge clk) begin
    case (rounded_tag.destination)
      DEST_H: begin
        result_re <= saturate(rounded_re, 32);
        result_im <= saturate(rounded_im, 32);
      end
      DEST_T: begin
        result_re <= saturate(rounded_re, 34);
        result_im <= saturate(rounded_im, 34);
      end
      DEST_W: begin
        result_re <= saturate(rounded_re, 16);
        result_im <= saturate(rounded_im, 16);
      end
      default: begin
        result_re <= saturate(rounded_re, 18);
        result_im <= saturate(rounded_im, 18);
      end
    endcase
    result_tag <= rounded_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= rounded_valid & (rounded_tag.destination != DEST_Q);
    end
  end

  // Add beta to the rounded y^H h
  always_ff @(posedge clk) begin
    d_sum <= (ROUNDED + 1)'(rounded_re) + (ROUNDED + 1)'({beta, 8'd0});
    d_sum_negative <= rounded_negative;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      d_sum_valid <= 1'b0;
    end else begin
      d_sum_valid <= rounded_valid & (rounded_tag.destination == DEST_Q);
    end
  end

  // Clamp the denominator to 0 .. 2^31 - 1
  always_ff @(posedge clk) begin
    if (d_sum < 0) begin
      d <= '0;
    end else if (d_sum > (ROUNDED + 1)'(32'h7FFF_FFFF)) begin
      d <= '1;
    end else begin
      d <= d_sum[30:0];
    end
    q_negative <= d_sum_negative;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= d_sum_valid;
    end
  end

  // Scale T by 1 / beta
  fhc_tracker_multiplier #(.A_WIDTH(34), .WIDTH(SCALED)) u_scale_re (
    .clk    (clk),
    .a      (result_re),
    .b      (beta_inv),
    .negate (1'b0),
    .addend ('0),
    .sum    (scale_re_sum),
    .carry  (scale_re_carry)
  );

  fhc_tracker_multiplier #(.A_WIDTH(34), .WIDTH(SCALED)) u_scale_im (
    .clk    (clk),
    .a      (result_im),
    .b      (beta_inv),
    .negate (1'b0),
    .addend ('0),
    .sum    (scale_im_sum),
    .carry  (scale_im_carry)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      scale_valid <= 1'b0;
      scaled_valid <= 1'b0;
      scaled_rounded_valid <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      scale_valid <= result_valid & (result_tag.destination == DEST_T);
      scaled_valid <= scale_valid;
      scaled_rounded_valid <= scaled_valid;
      entry_valid <= scaled_rounded_valid;
    end
  end

  always_ff @(posedge clk) begin
    scale_index <= result_tag.index[5:0];
    scaled_re <= scale_re_sum + scale_re_carry;
    scaled_im <= scale_im_sum + scale_im_carry;
    scaled_index <= scale_index;
  end

  // Round and saturate the scaled entry
  always_ff @(posedge clk) begin
    logic signed [36:0] fraction;
    logic signed [36:0] half;
    logic signed [36:0] dropped;
    fraction = 37'(scaled_re >>> 15);
    half = fraction >>> 1;
    dropped = 37'(signed'({1'b0, fraction[0]}));
    scaled_rounded_re <= half + dropped;
    fraction = 37'(scaled_im >>> 15);
    half = fraction >>> 1;
    dropped = 37'(signed'({1'b0, fraction[0]}));
    scaled_rounded_im <= half + dropped;
    scaled_rounded_index <= scaled_index;
  end

  always_ff @(posedge clk) begin
    logic signed [36:0] high;
    logic signed [36:0] low;
    high = 37'sh0_7FFF_FFFF;
    low = -37'sh0_8000_0000;
    entry[31:0] <= scaled_rounded_re > high ? high[31:0] : (scaled_rounded_re < low ? low[31:0] : scaled_rounded_re[31:0]);
    entry[63:32] <= scaled_rounded_im > high ? high[31:0] : (scaled_rounded_im < low ? low[31:0] : scaled_rounded_im[31:0]);
    entry_index <= scaled_rounded_index;
  end

endmodule
