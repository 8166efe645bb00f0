// Stream ingress
module fhc_ingress
  import fhc_pkg::*;
(
  input  logic          clk,
  input  logic          reset,
  input  logic          reset_ports,
  input  logic          scan_en,
  input  logic          test_mode,

  // input stream
  input  logic [255:0]  s_axis_tdata,
  input  logic          s_axis_tvalid,
  input  logic          s_axis_tlast,
  output logic          s_axis_tready,
  input  logic          slot_start,
  input  logic          init_done,

  // vectors to the lanes
  output logic          vector_valid,
  output logic [1023:0] vector_data,
  output vector_tag_t   vector_tag,
  input  logic          vector_start,
  input  logic          vector_done,

  // snapshot ring to the tracker
  output logic          snapshot_ready,
  output logic [5:0]    snapshot_rb,
  input  logic          snapshot_release,
  input  logic          ring_read_request,
  input  logic [2:0]    ring_read_word,
  output logic          ring_read_grant,
  output logic          ring_read_valid,
  output logic [127:0]  ring_read_data,

  // configuration and status
  output logic          config_valid,
  output logic [3:0]    config_target,
  output logic [15:0]   config_address,
  output logic [127:0]  config_data,
  output logic          status_request,
  input  logic          status_request_ready,
  output logic [7:0]    slot_in_progress,
  output logic          slot_valid,

  // counter pulses
  output logic          count_malformed,
  output logic          count_strobe_error,
  output logic          count_header_error,
  output logic          count_ring_drop
);

  typedef enum logic [1:0] {
    DISCARD,
    HEADER,
    VECTOR,
    FILL
  } parse_state_t;

  // unit clock
  logic gated_clk;

  // Open the gate by ~test_mode and test_mode, not by a tie, because static timing
  // passes no clock through an ICG whose enable is held constant.
  fhc_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (~test_mode),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // input registers
  logic [255:0] beat_data;
  logic         beat_valid;
  logic         beat_last;
  logic         strobe;
  logic         take;

  // The beat register loads whenever ready is high, because ready is only
  // raised when the register is empty or its beat is taken at that edge.
  always_ff @(posedge gated_clk) begin
    if (s_axis_tready) begin
      beat_data <= s_axis_tdata;
      beat_last <= s_axis_tlast;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      strobe <= 1'b0;
    end else begin
      strobe <= slot_start;
      if (s_axis_tready) begin
        beat_valid <= s_axis_tvalid;
      end else if (take) begin
        beat_valid <= 1'b0;
      end
    end
  end

  // header fields
  logic [3:0] header_type;
  logic [3:0] header_symbol;
  logic       header_dmrs;
  logic [7:0] header_slot;
  logic [5:0] header_first_rb;
  logic [5:0] header_rb_count;
  logic [6:0] header_rb_end;
  logic       header_bad;

  assign header_type = beat_data[3:0];
  assign header_symbol = beat_data[11:8];
  assign header_dmrs = beat_data[12];
  assign header_slot = beat_data[23:16];
  assign header_first_rb = beat_data[29:24];
  assign header_rb_count = beat_data[37:32];
  assign header_rb_end = {1'b0, header_first_rb} + {1'b0, header_rb_count};
  assign header_bad = (header_rb_count == 6'd0) | (header_rb_end > 7'(MAX_RBS));

  // parser state
  parse_state_t state;
  parse_state_t state_next;
  logic [1:0]   beat;
  logic [1:0]   beat_next;
  logic [3:0]   subcarrier;
  logic [3:0]   subcarrier_next;
  logic [5:0]   rb;
  logic [5:0]   rb_next;
  logic [5:0]   rbs_left;
  logic [5:0]   rbs_left_next;
  logic [3:0]   packet_symbol;
  logic         packet_dmrs;
  logic         packet_dmrs_next;
  logic         snapshot_active;
  logic         snapshot_active_next;
  logic         ring_phase;
  logic         armed;
  logic         swap_pending;

  // buffer state
  logic         tail_full;
  logic         tail_full_next;
  logic         head_full;
  logic         transfer;
  logic         vector_take;
  logic         vector_complete;
  logic         fill_write;

  // ring state
  logic [6:0]   ring_count;
  logic [6:0]   ring_visible;
  logic [1:0]   write_bank;
  logic [4:0]   write_row;
  logic [1:0]   read_bank;
  logic [1:0]   read_bank_next;
  logic [4:0]   read_row;
  logic [4:0]   read_row_next;
  logic         release_taken;
  logic         ring_full;
  logic         ring_write;
  logic [2:0]   ring_write_word;
  logic [127:0] ring_write_data;
  logic         allocate;

  // vector position
  logic last_beat_of_vector;
  logic last_vector_of_rb;
  logic packet_end;
  logic snapshot_candidate;
  logic snapshot_write;

  assign last_beat_of_vector = beat == 2'd3;
  assign last_vector_of_rb = subcarrier == 4'(SUBCARRIERS - 1);
  assign packet_end = last_beat_of_vector & last_vector_of_rb & (rbs_left == 6'd0);
  assign snapshot_candidate = packet_dmrs & (subcarrier == 4'd0);
  assign ring_full = ring_count == 7'(RING_SLOTS);

  // The ring decision is made at the first beat and held for the vector.
  assign snapshot_write = (beat == 2'd0) ? snapshot_candidate & ~ring_full : snapshot_active;

  // decide whether the beat register is taken
  logic can_take;
  logic is_status_request;
  logic is_config;

  assign is_status_request = (header_type == PACKET_STATUS_REQUEST) & beat_last;
  assign is_config = (header_type == PACKET_CONFIG) & beat_last;

  // Take a configuration beat during a zero fill too, so that it acts from
  // its transfer. Any other beat waits for the fill to end.
  always_comb begin
    case (state)
      DISCARD: can_take = 1'b1;
      HEADER:  can_take = ~is_status_request | status_request_ready;
      VECTOR:  can_take = ~tail_full & (~snapshot_write | ring_phase);
      default: can_take = is_config;
    endcase
  end

  assign take = beat_valid & can_take;
  assign vector_take = take & (state == VECTOR);
  assign vector_complete = (vector_take & last_beat_of_vector) | fill_write;
  assign allocate = vector_take & last_beat_of_vector & snapshot_write;

  // A snapshot beat takes two cycles, one for each ring word it carries.
  assign ring_write = beat_valid & (state == VECTOR) & ~tail_full & snapshot_write;
  assign ring_write_word = {beat, ring_phase};
  assign ring_write_data = ring_phase ? beat_data[255:128] : beat_data[127:0];

  // packet events
  logic header_take;
  logic symbol_header;
  logic new_slot;

  assign header_take = take & (state == HEADER);
  assign symbol_header = header_take & (header_type == PACKET_SYMBOL) & ~header_bad;
  assign new_slot = ~slot_valid | (header_slot != slot_in_progress);

  // decode configuration beats apart from take, which has a wide fanout
  assign config_valid = beat_valid & ((state == HEADER) | (state == FILL)) & is_config;
  assign config_target = beat_data[7:4];
  assign config_address = beat_data[31:16];
  assign config_data = beat_data[255:128];
  assign status_request = header_take & is_status_request;

  // count malformed packets once, at the beat that shows them
  logic header_malformed;

  always_comb begin
    case (header_type)
      PACKET_NULL:           header_malformed = ~beat_last;
      PACKET_SYMBOL:         header_malformed = header_bad | beat_last;
      PACKET_CONFIG:         header_malformed = ~beat_last;
      PACKET_STATUS_REQUEST: header_malformed = ~beat_last;
      default:               header_malformed = 1'b1;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      count_malformed <= 1'b0;
      count_strobe_error <= 1'b0;
      count_header_error <= 1'b0;
      count_ring_drop <= 1'b0;
    end else begin
      count_malformed <= (header_take & header_malformed) | (vector_take & (beat_last != packet_end));
      count_strobe_error <= symbol_header & slot_valid & ~new_slot & armed;
      count_header_error <= symbol_header & slot_valid & new_slot & ~armed;
      count_ring_drop <= vector_take & last_beat_of_vector & snapshot_candidate & ~snapshot_write;
    end
  end

  // parser next state
  always_comb begin
    state_next = state;
    beat_next = beat;
    subcarrier_next = subcarrier;
    rb_next = rb;
    rbs_left_next = rbs_left;
    packet_dmrs_next = packet_dmrs;
    snapshot_active_next = snapshot_active;

    case (state)
      DISCARD: begin
        if (take & beat_last) begin
          state_next = HEADER;
        end
      end

      HEADER: begin
        if (symbol_header) begin
          beat_next = 2'd0;
          subcarrier_next = 4'd0;
          rb_next = header_first_rb;
          rbs_left_next = header_rb_count - 6'd1;
          packet_dmrs_next = header_dmrs;
          if (beat_last) begin
            state_next = FILL;
          end else begin
            state_next = VECTOR;
          end
        end else if (header_take & header_malformed & ~beat_last) begin
          state_next = DISCARD;
        end
      end

      VECTOR: begin
        if (vector_take) begin
          beat_next = beat + 2'd1;
          snapshot_active_next = snapshot_write;
          if (last_beat_of_vector) begin
            subcarrier_next = subcarrier + 4'd1;
            if (last_vector_of_rb) begin
              subcarrier_next = 4'd0;
              rb_next = rb + 6'd1;
              rbs_left_next = rbs_left - 6'd1;
            end
          end

          // end the packet on its last beat or on an early tlast
          if (beat_last & packet_end) begin
            state_next = HEADER;
          end else if (beat_last & last_beat_of_vector & last_vector_of_rb) begin
            state_next = HEADER;
          end else if (beat_last) begin
            state_next = FILL;
            beat_next = 2'd0;
          end else if (packet_end) begin
            state_next = DISCARD;
          end
        end
      end

      default: begin
        if (fill_write) begin
          subcarrier_next = subcarrier + 4'd1;
          if (last_vector_of_rb) begin
            state_next = HEADER;
            subcarrier_next = 4'd0;
          end
        end
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      state <= DISCARD;
      beat <= 2'd0;
      subcarrier <= 4'd0;
      rb <= 6'd0;
      rbs_left <= 6'd0;
      packet_dmrs <= 1'b0;
      snapshot_active <= 1'b0;
      ring_phase <= 1'b0;
    end else begin
      state <= state_next;
      beat <= beat_next;
      subcarrier <= subcarrier_next;
      rb <= rb_next;
      rbs_left <= rbs_left_next;
      packet_dmrs <= packet_dmrs_next;
      snapshot_active <= snapshot_active_next;
      ring_phase <= ring_write & ~ring_phase;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (symbol_header) begin
      packet_symbol <= header_symbol;
    end
  end

  // slot state
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      slot_valid <= 1'b0;
      slot_in_progress <= 8'd0;
      armed <= 1'b0;
      swap_pending <= 1'b0;
    end else begin
      if (symbol_header) begin
        slot_valid <= 1'b1;
        slot_in_progress <= header_slot;
        armed <= 1'b0;
        if (slot_valid & new_slot & armed) begin
          swap_pending <= 1'b1;
        end
      end else if (vector_complete) begin
        swap_pending <= 1'b0;
      end

      // a strobe in the cycle of a header arms the next one
      if (strobe) begin
        armed <= 1'b1;
      end
    end
  end

  // tail buffer
  logic [3:0][255:0] tail_data;
  logic [255:0]      tail_write_data;
  logic [3:0]        slot_write;
  vector_tag_t       tail_tag;

  assign tail_write_data = fill_write ? 256'd0 : beat_data;

  // Copy the beat register into the next free slot in every cycle, taken or
  // not, so the wide enables come straight from registers. The slot only
  // counts once its beat is taken.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      fill_write <= 1'b0;
      slot_write <= 4'd0;
    end else begin
      fill_write <= (state_next == FILL) & ~tail_full_next;
      for (int k = 0; k < 4; k++) begin
        slot_write[k] <= (state_next == VECTOR) & ~tail_full_next & (beat_next == 2'(k));
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_tail
    always_ff @(posedge gated_clk) begin
      if (slot_write[k] | fill_write) begin
        tail_data[k] <= tail_write_data;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (vector_complete) begin
      tail_tag.rb <= rb;
      tail_tag.subcarrier <= subcarrier;
      tail_tag.symbol <= packet_symbol;
      tail_tag.slot <= slot_in_progress;
      tail_tag.dmrs <= packet_dmrs;
      tail_tag.truncated <= fill_write;
      tail_tag.swap <= swap_pending;
      tail_tag.snapshot <= ~fill_write & snapshot_write;
    end
  end

  // head buffer
  logic [1023:0] head_data;
  vector_tag_t   head_tag;

  assign transfer = tail_full & (~head_full | vector_done);
  assign tail_full_next = vector_complete | (tail_full & ~transfer);

  always_ff @(posedge gated_clk) begin
    if (transfer) begin
      head_data <= tail_data;
      head_tag <= tail_tag;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      tail_full <= 1'b0;
      head_full <= 1'b0;
    end else begin
      tail_full <= tail_full_next;
      if (transfer) begin
        head_full <= 1'b1;
      end else if (vector_done) begin
        head_full <= 1'b0;
      end
    end
  end

  assign vector_valid = head_full;
  assign vector_data = head_data;
  assign vector_tag = head_tag;

  // Raise ready only if a beat that may sit in the register is sure to be
  // taken at the next edge, so the register needs no second entry. Both
  // outcomes of this cycle are judged from the registers, so take only
  // selects between them.
  logic may_hold;
  logic sure_if_taken;
  logic sure_if_held;
  logic ready_next;

  assign may_hold = s_axis_tready | (beat_valid & ~take);

  always_comb begin
    case (state)
      DISCARD: begin
        sure_if_taken = ~beat_last;
        sure_if_held = 1'b1;
      end
      HEADER: begin
        sure_if_taken = 1'b0;
        sure_if_held = status_request_ready & ~beat_valid;
      end
      VECTOR: begin
        sure_if_taken = ~last_beat_of_vector & ~beat_last & ~snapshot_write;
        sure_if_held = ~(tail_full & ~transfer) & ~((beat == 2'd0) ? snapshot_candidate : snapshot_active);
      end
      default: begin
        sure_if_taken = 1'b0;
        sure_if_held = 1'b0;
      end
    endcase
  end

  assign ready_next = ~reset & init_done & (~may_hold | (take ? sure_if_taken : sure_if_held));

  always_ff @(posedge gated_clk) begin
    if (reset_ports) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ready_next;
    end
  end

  // ring pointers
  logic snapshot_started;

  assign snapshot_started = vector_start & head_tag.snapshot;

  // Register the tracker's release before it moves the read pointer. The release comes from across
  // the core, and the head slot's RB is read through the next pointer. The tracker starts its next
  // update at least three cycles after a release, when the head RB has been settled for a cycle.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      release_taken <= 1'b0;
    end else begin
      release_taken <= snapshot_release;
    end
  end

  always_comb begin
    read_bank_next = read_bank;
    read_row_next = read_row;
    if (release_taken) begin
      if (read_bank == 2'd2) begin
        read_bank_next = 2'd0;
        read_row_next = read_row + 5'd1;
      end else begin
        read_bank_next = read_bank + 2'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      ring_count <= 7'd0;
      ring_visible <= 7'd0;
      write_bank <= 2'd0;
      write_row <= 5'd0;
      read_bank <= 2'd0;
      read_row <= 5'd0;
    end else begin
      ring_count <= ring_count + 7'(allocate) - 7'(release_taken);
      ring_visible <= ring_visible + 7'(snapshot_started) - 7'(release_taken);
      if (allocate) begin
        if (write_bank == 2'd2) begin
          write_bank <= 2'd0;
          write_row <= write_row + 5'd1;
        end else begin
          write_bank <= write_bank + 2'd1;
        end
      end
      read_bank <= read_bank_next;
      read_row <= read_row_next;
    end
  end

  assign snapshot_ready = ring_visible != 7'd0;

  // Track the current RB in the free slot at the write pointer, so the wide
  // enables need no decision of this cycle. The slot keeps its RB once taken.
  logic [2:0][5:0] slot_rb [32];
  logic [2:0][5:0] head_row_rb;

  always_ff @(posedge gated_clk) begin
    if (~ring_full) begin
      slot_rb[write_row][write_bank] <= rb;
    end
  end

  // Read the head slot's RB through the next pointer into a register. A slot
  // becomes visible cycles after its RB stops changing.
  assign head_row_rb = slot_rb[read_row_next];

  always_ff @(posedge gated_clk) begin
    case (read_bank_next)
      2'd0:    snapshot_rb <= head_row_rb[0];
      2'd1:    snapshot_rb <= head_row_rb[1];
      default: snapshot_rb <= head_row_rb[2];
    endcase
  end

  // ring SRAMs, the writer wins
  logic [2:0][127:0] ring_bank_data;
  logic [1:0]        read_data_bank;

  assign ring_read_grant = ring_read_request & ~(ring_write & (write_bank == read_bank));

  for (genvar k = 0; k < 3; k++) begin : g_ring
    logic       write_here;
    logic       read_here;
    logic [7:0] address;

    assign write_here = ring_write & (write_bank == 2'(k));
    assign read_here = ring_read_grant & (read_bank == 2'(k));
    assign address = write_here ? {write_row, ring_write_word} : {read_row, ring_read_word};

    fhc_sram_256x128 u_sram (
      .clk        (gated_clk),
      .scan_en    (scan_en),
      .enable     (write_here | read_here),
      .write      (write_here),
      .address    (address),
      .write_data (ring_write_data),
      .read_data  (ring_bank_data[k])
    );
  end

  // Register the read data beside the ring before it crosses to the tracker
  // The ring stands at the north edge, far from the tracker's registers, so the data take a second cycle.
  logic ring_data_valid;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      ring_data_valid <= 1'b0;
      ring_read_valid <= 1'b0;
    end else begin
      ring_data_valid <= ring_read_grant;
      ring_read_valid <= ring_data_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (ring_read_grant) begin
      read_data_bank <= read_bank;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (ring_data_valid) begin
      case (read_data_bank)
        2'd0:    ring_read_data <= ring_bank_data[0];
        2'd1:    ring_read_data <= ring_bank_data[1];
        default: ring_read_data <= ring_bank_data[2];
      endcase
    end
  end

endmodule
