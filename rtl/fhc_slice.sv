// Fronthaul compressor slice
module fhc_slice
  import fhc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         slot_start,

  // input stream
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // output stream
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // The chains are stitched after placement.
  assign scan_out = 16'd0;

  // reset
  logic reset_ports;
  logic reset;

  fhc_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .reset_ports (reset_ports),
    .reset       (reset)
  );

  // ingress to lanes
  logic          vector_valid;
  logic [1023:0] vector_data;
  vector_tag_t   vector_tag;
  logic          vector_start;
  logic          vector_done;

  // ring
  logic          snapshot_ready;
  logic [5:0]    snapshot_rb;
  logic          snapshot_release;
  logic          ring_read_request;
  logic [2:0]    ring_read_word;
  logic          ring_read_grant;
  logic          ring_read_valid;
  logic [127:0]  ring_read_data;

  // configuration
  logic          config_valid;
  logic [3:0]    config_target;
  logic [15:0]   config_address;
  logic [127:0]  config_data;
  logic          status_request;
  logic          status_request_ready;
  logic [7:0]    slot_in_progress;
  logic          slot_valid;
  logic          tracker_enable;
  logic [17:0]   beta;
  logic [17:0]   beta_inv;
  logic [2:0]    proj_shift;
  logic          load_valid;
  logic [3:0]    load_target;
  logic [15:0]   load_address;
  logic [127:0]  load_data;
  logic          load_taken;

  // counter pulses
  logic          count_malformed;
  logic          count_strobe_error;
  logic          count_header_error;
  logic          count_ring_drop;
  logic          count_vector;
  logic [3:0]    swap_count;
  logic [3:0]    skip_count;
  logic          count_update;
  logic          count_update_skipped;
  logic          count_unit_beta;
  logic [15:0]   update_cycles;
  logic          update_cycles_valid;
  logic          tracker_busy;
  logic          count_rb_packet;

  // lanes to basis bank
  logic          swap;
  logic [5:0]    basis_lane_enable;
  logic [47:0]   basis_lane_address;
  logic [3:0]    basis_lane_bin;
  logic [383:0]  basis_lane_data;

  // tracker to basis bank
  logic          basis_request;
  logic          basis_grant;
  logic          basis_write;
  logic          basis_active;
  logic [3:0]    basis_bin;
  logic [6:0]    basis_word;
  logic [63:0]   basis_write_data;
  logic          basis_read_valid;
  logic [63:0]   basis_read_data;
  logic          update_active;
  logic [3:0]    update_bin;
  logic          update_done;

  // lanes to quantizer
  logic          ring_room;
  logic          beam_valid;
  logic [255:0]  beam_data;
  vector_tag_t   beam_tag;

  // packets to the egress
  logic          rb_valid;
  logic [63:0]   rb_data;
  logic          rb_last;
  logic          rb_ready;
  logic          status_valid;
  logic [63:0]   status_data;
  logic          status_last;
  logic          status_ready;

  // the input opens once both default fills are written
  logic          bank_init_done;
  logic          tracker_init_done;
  logic          init_done;

  assign init_done = bank_init_done & tracker_init_done;

  fhc_ingress u_ingress (
    .clk                  (clk),
    .reset                (reset),
    .reset_ports          (reset_ports),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tlast         (s_axis_tlast),
    .s_axis_tready        (s_axis_tready),
    .slot_start           (slot_start),
    .init_done            (init_done),
    .vector_valid         (vector_valid),
    .vector_data          (vector_data),
    .vector_tag           (vector_tag),
    .vector_start         (vector_start),
    .vector_done          (vector_done),
    .snapshot_ready       (snapshot_ready),
    .snapshot_rb          (snapshot_rb),
    .snapshot_release     (snapshot_release),
    .ring_read_request    (ring_read_request),
    .ring_read_word       (ring_read_word),
    .ring_read_grant      (ring_read_grant),
    .ring_read_valid      (ring_read_valid),
    .ring_read_data       (ring_read_data),
    .config_valid         (config_valid),
    .config_target        (config_target),
    .config_address       (config_address),
    .config_data          (config_data),
    .status_request       (status_request),
    .status_request_ready (status_request_ready),
    .slot_in_progress     (slot_in_progress),
    .slot_valid           (slot_valid),
    .count_malformed      (count_malformed),
    .count_strobe_error   (count_strobe_error),
    .count_header_error   (count_header_error),
    .count_ring_drop      (count_ring_drop)
  );

  fhc_config u_config (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .config_valid         (config_valid),
    .config_target        (config_target),
    .config_address       (config_address),
    .config_data          (config_data),
    .status_request       (status_request),
    .status_request_ready (status_request_ready),
    .slot_in_progress     (slot_in_progress),
    .slot_valid           (slot_valid),
    .tracker_enable       (tracker_enable),
    .beta                 (beta),
    .beta_inv             (beta_inv),
    .proj_shift           (proj_shift),
    .load_valid           (load_valid),
    .load_target          (load_target),
    .load_address         (load_address),
    .load_data            (load_data),
    .load_taken           (load_taken),
    .count_malformed      (count_malformed),
    .count_strobe_error   (count_strobe_error),
    .count_header_error   (count_header_error),
    .count_ring_drop      (count_ring_drop),
    .count_vector         (count_vector),
    .swap_count           (swap_count),
    .skip_count           (skip_count),
    .count_update         (count_update),
    .count_update_skipped (count_update_skipped),
    .count_unit_beta      (count_unit_beta),
    .update_cycles        (update_cycles),
    .update_cycles_valid  (update_cycles_valid),
    .tracker_busy         (tracker_busy),
    .count_rb_packet      (count_rb_packet),
    .status_valid         (status_valid),
    .status_data          (status_data),
    .status_last          (status_last),
    .status_ready         (status_ready)
  );

  fhc_lanes u_lanes (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .vector_valid       (vector_valid),
    .vector_data        (vector_data),
    .vector_tag         (vector_tag),
    .vector_start       (vector_start),
    .vector_done        (vector_done),
    .proj_shift         (proj_shift),
    .swap               (swap),
    .basis_lane_enable  (basis_lane_enable),
    .basis_lane_address (basis_lane_address),
    .basis_lane_bin     (basis_lane_bin),
    .basis_lane_data    (basis_lane_data),
    .ring_room          (ring_room),
    .beam_valid         (beam_valid),
    .beam_data          (beam_data),
    .beam_tag           (beam_tag),
    .count_vector       (count_vector)
  );

  fhc_basis_bank u_basis_bank (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .basis_lane_enable  (basis_lane_enable),
    .basis_lane_address (basis_lane_address),
    .basis_lane_bin     (basis_lane_bin),
    .basis_lane_data    (basis_lane_data),
    .swap               (swap),
    .swap_count         (swap_count),
    .skip_count         (skip_count),
    .basis_request      (basis_request),
    .basis_grant        (basis_grant),
    .basis_write        (basis_write),
    .basis_active       (basis_active),
    .basis_bin          (basis_bin),
    .basis_word         (basis_word),
    .basis_write_data   (basis_write_data),
    .basis_read_valid   (basis_read_valid),
    .basis_read_data    (basis_read_data),
    .update_active      (update_active),
    .update_bin         (update_bin),
    .update_done        (update_done),
    .init_done          (bank_init_done)
  );

  fhc_tracker u_tracker (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .snapshot_ready       (snapshot_ready),
    .snapshot_rb          (snapshot_rb),
    .snapshot_release     (snapshot_release),
    .ring_read_request    (ring_read_request),
    .ring_read_word       (ring_read_word),
    .ring_read_grant      (ring_read_grant),
    .ring_read_valid      (ring_read_valid),
    .ring_read_data       (ring_read_data),
    .basis_request        (basis_request),
    .basis_grant          (basis_grant),
    .basis_write          (basis_write),
    .basis_active         (basis_active),
    .basis_bin            (basis_bin),
    .basis_word           (basis_word),
    .basis_write_data     (basis_write_data),
    .basis_read_valid     (basis_read_valid),
    .basis_read_data      (basis_read_data),
    .update_active        (update_active),
    .update_bin           (update_bin),
    .update_done          (update_done),
    .tracker_enable       (tracker_enable),
    .beta                 (beta),
    .beta_inv             (beta_inv),
    .load_valid           (load_valid),
    .load_target          (load_target),
    .load_address         (load_address),
    .load_data            (load_data),
    .load_taken           (load_taken),
    .count_update         (count_update),
    .count_update_skipped (count_update_skipped),
    .count_unit_beta      (count_unit_beta),
    .update_cycles        (update_cycles),
    .update_cycles_valid  (update_cycles_valid),
    .tracker_busy         (tracker_busy),
    .init_done            (tracker_init_done)
  );

  fhc_quantizer u_quantizer (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .vector_start (vector_start),
    .ring_room    (ring_room),
    .beam_valid   (beam_valid),
    .beam_data    (beam_data),
    .beam_tag     (beam_tag),
    .rb_valid     (rb_valid),
    .rb_data      (rb_data),
    .rb_last      (rb_last),
    .rb_ready     (rb_ready)
  );

  fhc_egress u_egress (
    .clk             (clk),
    .reset           (reset),
    .reset_ports     (reset_ports),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .rb_valid        (rb_valid),
    .rb_data         (rb_data),
    .rb_last         (rb_last),
    .rb_ready        (rb_ready),
    .status_valid    (status_valid),
    .status_data     (status_data),
    .status_last     (status_last),
    .status_ready    (status_ready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tready   (m_axis_tready),
    .count_rb_packet (count_rb_packet)
  );

endmodule
