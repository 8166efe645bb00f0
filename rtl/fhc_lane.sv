// Complex multiply lane
module fhc_lane (
  input  logic               clk,
  input  logic [31:0]        coefficient,
  input  logic [31:0]        sample,
  output logic signed [32:0] product_i,
  output logic signed [32:0] product_q
);

  localparam int ROWS = 18;

  // correction for the inverted row signs: minus the sum of 2^(16 + 2j), modulo 2^33
  localparam logic [32:0] SIGN_OFFSET = 33'h1AAAB0000;

  // operand registers
  logic signed [15:0] w_i;
  logic signed [15:0] w_q;
  logic [15:0]        x_i;
  logic [15:0]        x_q;

  always_ff @(posedge clk) begin
    w_i <= coefficient[15:0];
    w_q <= coefficient[31:16];
    x_i <= sample[15:0];
    x_q <= sample[31:16];
  end

  // Radix-4 Booth rows of w * x, or of w * (-x) when negate is set. A
  // negative digit adds the complement of its multiple here and the missing
  // one in the correction row. Each row keeps 17 bits with its sign bit
  // inverted, and the correction row carries the constant that makes up for it.
  function automatic logic [8:0][32:0] booth_rows(input logic signed [15:0] w, input logic [15:0] x, input logic negate);
    logic [16:0] extended;
    logic [16:0] multiple;
    logic [2:0]  digit;
    logic        negative;
    booth_rows = '0;
    extended = {x, 1'b0};
    for (int j = 0; j < 8; j++) begin
      digit = extended[2 * j +: 3];
      negative = ((digit != 3'b000) & (digit != 3'b111)) & (digit[2] ^ negate);
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: multiple = 17'(w);
        3'b011, 3'b100: multiple = 17'(w) <<< 1;
        default: multiple = 17'd0;
      endcase
      if (negative) begin
        multiple = ~multiple;
      end
      booth_rows[j] = 33'({~multiple[16], multiple[15:0]}) << (2 * j);
      booth_rows[8][2 * j] = negative;
    end
    booth_rows[8] = booth_rows[8] | SIGN_OFFSET;
  endfunction

  // Reduce the rows of both products of a component to two with 3:2 compressors.
  function automatic logic [1:0][32:0] carry_save(input logic [ROWS-1:0][32:0] rows_in);
    logic [ROWS-1:0][32:0] rows;
    logic [ROWS-1:0][32:0] next;
    int count;
    int groups;
    rows = rows_in;
    count = ROWS;
    while (count > 2) begin
      groups = count / 3;
      next = '0;
      for (int g = 0; g < groups; g++) begin
        next[2 * g] = rows[3 * g] ^ rows[3 * g + 1] ^ rows[3 * g + 2];
        next[2 * g + 1] = ((rows[3 * g] & rows[3 * g + 1]) | (rows[3 * g] & rows[3 * g + 2]) | (rows[3 * g + 1] & rows[3 * g + 2])) << 1;
      end
      for (int k = 0; k < count % 3; k++) begin
        next[2 * groups + k] = rows[3 * groups + k];
      end
      count = 2 * groups + count % 3;
      rows = next;
    end
    carry_save = rows[1:0];
  endfunction

  // conj(w) x = (w_i x_i + w_q x_q) + j (w_i x_q - w_q x_i), kept in carry-save form
  logic [1:0][32:0] real_rows;
  logic [1:0][32:0] imag_rows;

  always_ff @(posedge clk) begin
    real_rows <= carry_save({booth_rows(w_i, x_i, 1'b0), booth_rows(w_q, x_q, 1'b0)});
    imag_rows <= carry_save({booth_rows(w_i, x_q, 1'b0), booth_rows(w_q, x_i, 1'b1)});
  end

  always_ff @(posedge clk) begin
    product_i <= real_rows[0] + real_rows[1];
    product_q <= imag_rows[0] + imag_rows[1];
  end

endmodule
