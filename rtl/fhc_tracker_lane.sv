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
  localparam int LOW = 27;
  localparam int HIGH = ACCUMULATOR - LOW;
  localparam int ROUNDED = 40;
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

  logic [LOW-1:0]                low_re [2];
  logic [LOW-1:0]                low_im [2];
  logic [LOW-1:0]                base_low_re;
  logic [LOW-1:0]                base_low_im;
  logic                          carry_re;
  logic                          carry_im;
  logic [HIGH-1:0]               high_re [2];
  logic [HIGH-1:0]               high_im [2];
  logic [HIGH-1:0]               base_high_re;
  logic [HIGH-1:0]               base_high_im;
  logic [HIGH-1:0]               high_product_re;
  logic [HIGH-1:0]               high_product_im;
  logic [HIGH-1:0]               high_half;
  logic [1:0]                    high_keep_re;
  logic [1:0]                    high_keep_im;
  logic                          high_valid;
  lane_tag_t                     high_tag;
  logic                          high_coarse;
  logic [2:0]                    high_fine;
  logic [LOW-1:0]                finished_low_re;
  logic [LOW-1:0]                finished_low_im;
  logic                          sum_valid;
  lane_tag_t                     sum_tag;

  logic [1:0]                    keep_re;
  logic [1:0]                    keep_im;
  logic [10:0]                   next_half_bit;
  logic [10:0]                   half_bit;
  logic                          coarse;
  logic [2:0]                    fine;
  logic                          sum_coarse;
  logic [2:0]                    sum_fine;
  logic [ACCUMULATOR-1:0]        half;
  logic signed [ACCUMULATOR-1:0] total_re;
  logic signed [ACCUMULATOR-1:0] total_im;
  logic signed [ROUNDED-1:0]     coarse_re;
  logic signed [ROUNDED-1:0]     coarse_im;
  logic signed [ROUNDED-1:0]     rounded_re;
  logic signed [ROUNDED-1:0]     rounded_im;
  logic                          rounded_valid;
  lane_tag_t                     rounded_tag;
  logic                          rounded_below_half;

  logic signed [ROUNDED:0]       d_sum;
  logic                          d_sum_valid;
  logic                          d_sum_negative;

  logic signed [33:0]            correlation_re;
  logic signed [33:0]            correlation_im;
  logic                          correlation_valid;
  logic [5:0]                    correlation_index;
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

  // Decide the accumulator and rounding controls a stage early
  // Registered copies cut the fan-out of the first and select bits into the adders.
  always_ff @(posedge clk) begin
    keep_re[0] <= !merge_tag.first && !merge_tag.accumulator;
    keep_re[1] <= !merge_tag.first && merge_tag.accumulator;
    keep_im[0] <= !merge_tag.first && !merge_tag.accumulator;
    keep_im[1] <= !merge_tag.first && merge_tag.accumulator;
  end

  // Start every sum at half an LSB of its result, so rounding becomes a plain shift
  // Bits 0 to 2 of half_bit stand for 2^13 to 2^15, bits 3 to 10 for 2^23 to 2^30.
  always_comb begin
    next_half_bit = '0;
    if (merge_tag.first) begin
      case (merge_tag.destination)
        DEST_Y: next_half_bit[2] = 1'b1;
        DEST_G: next_half_bit[3 + 32'(gain_shift)] = 1'b1;
        DEST_T: next_half_bit[1] = 1'b1;
        DEST_W: next_half_bit[1] = 1'b1;
        default: next_half_bit[0] = 1'b1;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    half_bit <= next_half_bit;
  end

  always_comb begin
    half = '0;
    half[15:13] = half_bit[2:0];
    half[30:23] = half_bit[10:3];
  end

  // Shift by 14, then 10 more for g, then 0 to 7
  always_comb begin
    coarse = product_tag.destination == DEST_G;
    case (product_tag.destination)
      DEST_Y: fine = 3'd2;
      DEST_G: fine = gain_shift;
      DEST_T: fine = 3'd1;
      DEST_W: fine = 3'd1;
      default: fine = 3'd0;
    endcase
  end

  // Accumulate the low 27 bits, then the high 27 bits a cycle later with the carry
  // Each half keeps a one-cycle loop, so back-to-back sums into one accumulator still work.
  assign base_low_re = (low_re[0] & {LOW{keep_re[0]}}) | (low_re[1] & {LOW{keep_re[1]}}) | half[LOW-1:0];
  assign base_low_im = (low_im[0] & {LOW{keep_im[0]}}) | (low_im[1] & {LOW{keep_im[1]}}) | half[LOW-1:0];

  always_ff @(posedge clk) begin
    if (product_valid) begin
      {carry_re, low_re[product_tag.accumulator]} <= {1'b0, base_low_re} + {1'b0, product_re[LOW-1:0]};
      {carry_im, low_im[product_tag.accumulator]} <= {1'b0, base_low_im} + {1'b0, product_im[LOW-1:0]};
    end
  end

  always_ff @(posedge clk) begin
    high_product_re <= HIGH'(signed'(product_re[PRODUCT-1:LOW]));
    high_product_im <= HIGH'(signed'(product_im[PRODUCT-1:LOW]));
    high_half <= half[ACCUMULATOR-1:LOW];
    high_keep_re <= keep_re;
    high_keep_im <= keep_im;
    high_tag <= product_tag;
    high_coarse <= coarse;
    high_fine <= fine;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      high_valid <= 1'b0;
    end else begin
      high_valid <= product_valid;
    end
  end

  assign base_high_re = (high_re[0] & {HIGH{high_keep_re[0]}}) | (high_re[1] & {HIGH{high_keep_re[1]}}) | high_half;
  assign base_high_im = (high_im[0] & {HIGH{high_keep_im[0]}}) | (high_im[1] & {HIGH{high_keep_im[1]}}) | high_half;

  // Add the carry as the adder's carry-in through a low guard bit
  always_ff @(posedge clk) begin
    logic [HIGH:0] sum_re;
    logic [HIGH:0] sum_im;
    if (high_valid) begin
      sum_re = {base_high_re, 1'b1} + {high_product_re, carry_re};
      sum_im = {base_high_im, 1'b1} + {high_product_im, carry_im};
      high_re[high_tag.accumulator] <= sum_re[HIGH:1];
      high_im[high_tag.accumulator] <= sum_im[HIGH:1];
    end
  end

  // Keep the low half of a finished sum, since the next sum may start on it now
  always_ff @(posedge clk) begin
    finished_low_re <= low_re[high_tag.accumulator];
    finished_low_im <= low_im[high_tag.accumulator];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= high_valid & high_tag.last;
    end
  end

  always_ff @(posedge clk) begin
    sum_tag <= high_tag;
    sum_coarse <= high_coarse;
    sum_fine <= high_fine;
  end

  // Round a finished sum by shifting out its fraction
  always_comb begin
    total_re = {high_re[sum_tag.accumulator], finished_low_re};
    total_im = {high_im[sum_tag.accumulator], finished_low_im};
    coarse_re = ROUNDED'(total_re >>> 14);
    coarse_im = ROUNDED'(total_im >>> 14);
    if (sum_coarse) begin
      coarse_re = coarse_re >>> 10;
      coarse_im = coarse_im >>> 10;
    end
  end

  always_ff @(posedge clk) begin
    rounded_re <= coarse_re >>> sum_fine;
    rounded_im <= coarse_im >>> sum_fine;
    rounded_tag <= sum_tag;
    rounded_below_half <= total_re[ACCUMULATOR-1] || total_re[ACCUMULATOR-2:13] == '0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rounded_valid <= 1'b0;
    end else begin
      rounded_valid <= sum_valid;
    end
  end

  // Saturate to the width of the destination on the way out
  always_comb begin
    case (rounded_tag.destination)
      DEST_H: begin
        result_re = saturate(rounded_re, 32);
        result_im = saturate(rounded_im, 32);
      end
      DEST_T: begin
        result_re = saturate(rounded_re, 34);
        result_im = saturate(rounded_im, 34);
      end
      DEST_W: begin
        result_re = saturate(rounded_re, 16);
        result_im = saturate(rounded_im, 16);
      end
      default: begin
        result_re = saturate(rounded_re, 18);
        result_im = saturate(rounded_im, 18);
      end
    endcase
  end

  assign result_valid = rounded_valid & (rounded_tag.destination != DEST_Q);
  assign result_tag = rounded_tag;

  // Add beta to the rounded y^H h
  // The sum of y^H h started at 2^13, so q is negative exactly when the sum is below 2^13.
  always_ff @(posedge clk) begin
    d_sum <= (ROUNDED + 1)'(rounded_re) + (ROUNDED + 1)'({beta, 8'd0});
    d_sum_negative <= rounded_below_half;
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

  // Scale T by 1 / beta, with half an LSB of the entry added in the multiplier
  always_ff @(posedge clk) begin
    if (reset) begin
      correlation_valid <= 1'b0;
      scale_valid <= 1'b0;
      scaled_valid <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      correlation_valid <= rounded_valid & (rounded_tag.destination == DEST_T);
      scale_valid <= correlation_valid;
      scaled_valid <= scale_valid;
      entry_valid <= scaled_valid;
    end
  end

  always_ff @(posedge clk) begin
    correlation_re <= result_re;
    correlation_im <= result_im;
    correlation_index <= rounded_tag.index[5:0];
  end

  fhc_tracker_multiplier #(.A_WIDTH(34), .WIDTH(SCALED)) u_scale_re (
    .clk    (clk),
    .a      (correlation_re),
    .b      (beta_inv),
    .negate (1'b0),
    .addend (SCALED'(1) << 15),
    .sum    (scale_re_sum),
    .carry  (scale_re_carry)
  );

  fhc_tracker_multiplier #(.A_WIDTH(34), .WIDTH(SCALED)) u_scale_im (
    .clk    (clk),
    .a      (correlation_im),
    .b      (beta_inv),
    .negate (1'b0),
    .addend (SCALED'(1) << 15),
    .sum    (scale_im_sum),
    .carry  (scale_im_carry)
  );

  always_ff @(posedge clk) begin
    scale_index <= correlation_index;
    scaled_re <= scale_re_sum + scale_re_carry;
    scaled_im <= scale_im_sum + scale_im_carry;
    scaled_index <= scale_index;
  end

  // Shift and saturate the scaled entry
  always_ff @(posedge clk) begin
    logic signed [35:0] shifted_re;
    logic signed [35:0] shifted_im;
    logic signed [35:0] high;
    logic signed [35:0] low;
    shifted_re = 36'(scaled_re >>> 16);
    shifted_im = 36'(scaled_im >>> 16);
    high = 36'sh0_7FFF_FFFF;
    low = -36'sh0_8000_0000;
    entry[31:0] <= shifted_re > high ? high[31:0] : (shifted_re < low ? low[31:0] : shifted_re[31:0]);
    entry[63:32] <= shifted_im > high ? high[31:0] : (shifted_im < low ? low[31:0] : shifted_im[31:0]);
    entry_index <= scaled_index;
  end

endmodule
