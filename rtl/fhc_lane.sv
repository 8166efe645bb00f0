// Complex multiply lane
module fhc_lane (
  input  logic               clk,
  input  logic [31:0]        coefficient,
  input  logic [31:0]        sample,
  output logic signed [32:0] product_i,
  output logic signed [32:0] product_q
);

  // operand registers
  logic signed [15:0] w_i;
  logic signed [15:0] w_q;
  logic signed [15:0] x_i;
  logic signed [15:0] x_q;

  always_ff @(posedge clk) begin
    w_i <= coefficient[15:0];
    w_q <= coefficient[31:16];
    x_i <= sample[15:0];
    x_q <= sample[31:16];
  end

  // Split every 16 x 16 product on the sample's bytes, so that each
  // pipeline stage holds only a 16 x 8 array or a short sum.
  logic signed [8:0]  x_i_low;
  logic signed [8:0]  x_q_low;
  logic signed [7:0]  x_i_high;
  logic signed [7:0]  x_q_high;

  assign x_i_low = $signed({1'b0, x_i[7:0]});
  assign x_q_low = $signed({1'b0, x_q[7:0]});
  assign x_i_high = x_i[15:8];
  assign x_q_high = x_q[15:8];

  // partial products
  logic signed [23:0] ii_low;
  logic signed [23:0] ii_high;
  logic signed [23:0] qq_low;
  logic signed [23:0] qq_high;
  logic signed [23:0] iq_low;
  logic signed [23:0] iq_high;
  logic signed [23:0] qi_low;
  logic signed [23:0] qi_high;

  always_ff @(posedge clk) begin
    ii_low <= 24'(w_i * x_i_low);
    ii_high <= 24'(w_i * x_i_high);
    qq_low <= 24'(w_q * x_q_low);
    qq_high <= 24'(w_q * x_q_high);
    iq_low <= 24'(w_i * x_q_low);
    iq_high <= 24'(w_i * x_q_high);
    qi_low <= 24'(w_q * x_i_low);
    qi_high <= 24'(w_q * x_i_high);
  end

  // conj(w) x = (w_i x_i + w_q x_q) + j (w_i x_q - w_q x_i)
  logic signed [24:0] real_low;
  logic signed [24:0] real_high;
  logic signed [24:0] imag_low;
  logic signed [24:0] imag_high;

  assign real_low = 25'(ii_low) + 25'(qq_low);
  assign real_high = 25'(ii_high) + 25'(qq_high);
  assign imag_low = 25'(iq_low) - 25'(qi_low);
  assign imag_high = 25'(iq_high) - 25'(qi_high);

  always_ff @(posedge clk) begin
    product_i <= (33'(real_high) <<< 8) + 33'(real_low);
    product_q <= (33'(imag_high) <<< 8) + 33'(imag_low);
  end

endmodule
