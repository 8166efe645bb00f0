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

  // Give every bit its own AND of the bits below, so the carry is a tree
  // instead of a ripple.
  if ((STEP_WIDTH == 1) && (WIDTH <= 16)) begin : g_increment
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
  end else if (STEP_WIDTH == 1) begin : g_split
    logic [15:0]       low;
    logic [WIDTH-17:0] high;
    logic              low_full;

    assign low = count[15:0];
    assign high = count[WIDTH-1:16];

    // Keep the carry out of the lower half in a register, so a wide counter
    // needs no carry chain across both halves.
    always_ff @(posedge clk) begin
      if (reset) begin
        low_full <= 1'b0;
      end else if ((step != '0) & ~saturated) begin
        low_full <= low == 16'hFFFE;
      end
    end

    assign count_next = {high + (WIDTH - 16)'(low_full), low + 16'd1};
    assign saturated = low_full & (&high);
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
