// Slice parameters
package fhc_pkg;

  // projection lanes, 3 to 5
  localparam int LANES = 3;
  localparam int CYCLES_PER_VECTOR = (256 + LANES - 1) / LANES;

  // array sizes
  localparam int ANTENNAS = 32;
  localparam int BEAMS = 8;
  localparam int MAX_RBS = 35;
  localparam int BINS = 12;
  localparam int SUBCARRIERS = 12;
  localparam int RING_SLOTS = 96;

  // input packet types
  localparam logic [3:0] PACKET_NULL = 4'd0;
  localparam logic [3:0] PACKET_SYMBOL = 4'd1;
  localparam logic [3:0] PACKET_CONFIG = 4'd2;
  localparam logic [3:0] PACKET_STATUS_REQUEST = 4'd3;

  // output packet types
  localparam logic [3:0] PACKET_RB = 4'd1;
  localparam logic [3:0] PACKET_STATUS = 4'd2;

  // configuration targets
  localparam logic [3:0] TARGET_REGISTER = 4'd0;
  localparam logic [3:0] TARGET_BASIS = 4'd1;
  localparam logic [3:0] TARGET_CORRELATION = 4'd2;

  // register numbers and reset values
  localparam logic [15:0] REGISTER_CONTROL = 16'd0;
  localparam logic [15:0] REGISTER_BETA = 16'd1;
  localparam logic [15:0] REGISTER_BETA_INV = 16'd2;
  localparam logic [15:0] REGISTER_PROJ_SHIFT = 16'd3;
  localparam logic [17:0] BETA_RESET = 18'd64225;
  localparam logic [17:0] BETA_INV_RESET = 18'd66873;
  localparam logic [2:0] PROJ_SHIFT_RESET = 3'd3;

  // tracker limits
  localparam int UPDATE_BUDGET = 990;
  localparam logic signed [31:0] P_IDENTITY = 32'sh0100_0000;
  localparam logic signed [15:0] W_UNIT = 16'sh7FFF;

  // vector tag, most significant field first
  typedef struct packed {
    logic [5:0] rb;
    logic [3:0] subcarrier;
    logic [3:0] symbol;
    logic [7:0] slot;
    logic dmrs;
    logic truncated;
    logic swap;
    logic snapshot;
  } vector_tag_t;

endpackage
