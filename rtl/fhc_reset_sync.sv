// Reset synchronizer
module fhc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset_ports,
  output logic reset
);

  logic [2:0] stages;

  // sample the raw reset into three stages
  always_ff @(posedge clk) begin
    stages <= {stages[1:0], rst_n};
  end

  // the second stage closes the stream handshakes one edge ahead of the rest
  assign reset_ports = ~stages[1];
  assign reset = ~stages[2];

endmodule
