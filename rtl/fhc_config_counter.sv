// Saturating status counter
module fhc_config_counter #(
  parameter int WIDTH = 16,
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [WIDTH-1:0]      count
);

  logic [WIDTH-1:0] count_next;
  logic             saturated;

  // Build a single step from one AND per bit, so the carry of a wide counter
  // is a balanced tree instead of a ripple.
  if (STEP_WIDTH == 1) begin : g_increment
    logic [WIDTH-1:0] carry;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i == 0) begin : g_first
        assign carry[i] = 1'b1;
      end else begin : g_rest
        assign carry[i] = &count[i-1:0];
      end
    end

    assign count_next = count ^ carry;
    assign saturated = &count;
  end else begin : g_add
    logic [WIDTH:0] sum;

    assign sum = {1'b0, count} + {{(WIDTH + 1 - STEP_WIDTH){1'b0}}, step};
    assign count_next = sum[WIDTH-1:0];
    assign saturated = sum[WIDTH];
  end

  // stop at the largest value
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else if (step != '0) begin
      count <= saturated ? '1 : count_next;
    end
  end

endmodule
