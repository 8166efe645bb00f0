// Tracker types
package fhc_tracker_pkg;

  import fhc_pkg::P_IDENTITY;

  // lane result destinations
  typedef enum logic [2:0] {
    DEST_Y = 3'd0,
    DEST_H = 3'd1,
    DEST_Q = 3'd2,
    DEST_E = 3'd3,
    DEST_G = 3'd4,
    DEST_T = 3'd5,
    DEST_W = 3'd6
  } destination_t;

  // lane operation tag
  typedef struct packed {
    logic         first;
    logic         accumulator;
    logic         last;
    destination_t destination;
    logic [7:0]   index;
  } lane_tag_t;

  // lane operation kinds
  typedef enum logic [2:0] {
    OP_PROJECT = 3'd0,
    OP_FILTER = 3'd1,
    OP_ENERGY = 3'd2,
    OP_RESIDUAL = 3'd3,
    OP_GAIN = 3'd4,
    OP_CORRELATION = 3'd5,
    OP_BASIS = 3'd6
  } operation_kind_t;

  // lane operation before its operands are fetched
  typedef struct packed {
    operation_kind_t kind;
    logic [4:0]      antenna;
    logic [2:0]      row;
    logic [2:0]      column;
    logic [5:0]      entry;
    logic            first;
    logic            last;
    logic            conjugate;
  } operation_t;

  // product signs: re = rr + ii, im = ir + ri
  localparam logic [3:0] SIGNS_A_CONJ_B = 4'b1000;
  localparam logic [3:0] SIGNS_A_B = 4'b0010;
  localparam logic [3:0] SIGNS_CONJ_A_B = 4'b0100;
  localparam logic [3:0] SIGNS_MINUS_A_B = 4'b1101;
  localparam logic [3:0] SIGNS_MINUS_CONJ_A_B = 4'b1011;

  // Identity correlation word
  function automatic logic [127:0] identity_word(input logic [4:0] index);
    logic [127:0] value;
    value = '0;
    case (index)
      5'd0, 5'd4, 5'd13, 5'd15: value[31:0] = P_IDENTITY;
      5'd7, 5'd10, 5'd16, 5'd17: value[95:64] = P_IDENTITY;
      default: value = '0;
    endcase
    return value;
  endfunction

endpackage
