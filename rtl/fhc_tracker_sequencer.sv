// Tracker update sequencer
module fhc_tracker_sequencer
  import fhc_tracker_pkg::*;
(
  input  logic               clk,
  input  logic               reset,

  // update control
  input  logic               start,
  input  logic [3:0]         bin,
  output logic               finish,
  output logic               skipped,
  output logic               p_large,

  // correlation copies
  output logic               correlation_read,
  output logic [7:0]         correlation_read_address,
  input  logic [127:0]       correlation_read_data,
  output logic               correlation_write,
  output logic [7:0]         correlation_write_address,
  output logic [127:0]       correlation_write_data,

  // snapshot ring
  output logic               ring_read_request,
  output logic [2:0]         ring_read_word,
  input  logic               ring_read_grant,
  input  logic               ring_read_valid,
  input  logic [127:0]       ring_read_data,
  output logic               snapshot_release,

  // basis port
  output logic               fetch_stop,
  input  logic               reads_idle,
  output logic               select_trail,
  output logic               lead_advance,
  output logic               trail_pop,
  input  logic               lead_ready,
  input  logic [63:0]        word,
  output logic               write_push,
  output logic [6:0]         write_word,
  output logic [63:0]        write_data,
  input  logic [2:0]         write_free,
  input  logic               write_granted,

  // lane
  output logic               issue,
  output logic signed [31:0] a_re,
  output logic signed [31:0] a_im,
  output logic signed [17:0] b_re,
  output logic signed [17:0] b_im,
  output logic [3:0]         negate,
  output logic signed [31:0] init_re,
  output logic signed [31:0] init_im,
  output logic               init_shift,
  output lane_tag_t          tag,
  output logic [2:0]         gain_shift,
  input  logic               result_valid,
  input  lane_tag_t          result_tag,
  input  logic signed [33:0] result_re,
  input  logic signed [33:0] result_im,
  input  logic               d_valid,
  input  logic               q_negative,
  input  logic               entry_valid,
  input  logic [5:0]         entry_index,
  input  logic [63:0]        entry,

  // reciprocal
  input  logic               r_valid,
  input  logic [2:0]         s_offset,
  input  logic [16:0]        r
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_RUN,
    STATE_SKIP,
    STATE_SETTLE,
    STATE_SKIP_DONE
  } state_t;

  typedef enum logic [3:0] {
    PHASE_PROJECT,
    PHASE_FILTER,
    PHASE_ENERGY,
    PHASE_FIRST_RESIDUAL,
    PHASE_GAIN,
    PHASE_CORRELATION,
    PHASE_RESIDUAL,
    PHASE_BASIS,
    PHASE_END
  } phase_t;

  localparam int RING_READS = 40;

  state_t     state;
  phase_t     phase;
  logic [7:0] count;
  logic [4:0] fused;
  logic [2:0] row;
  logic [2:0] column;
  logic [7:0] base_address;

  // front end: generate, read the correlation word, select the operands
  operation_t generated;
  logic       generated_valid;
  logic       generated_reads;
  logic [5:0] generated_entry;
  operation_t fetched;
  logic       fetched_valid;
  operation_t selected;
  logic       selected_valid;
  logic [127:0] correlation_word;
  logic       advance;
  logic       ready;

  // update state
  logic [17:0] y_re [8];
  logic [17:0] y_im [8];
  logic [31:0] h_re [8];
  logic [31:0] h_im [8];
  logic [17:0] g_re [8];
  logic [17:0] g_im [8];
  logic [17:0] e_re [2];
  logic [17:0] e_im [2];
  logic [16:0] reciprocal;
  logic        reciprocal_ready;
  logic [2:0]  words_in_flight;
  logic [6:0]  writes_done;
  logic [31:0] basis_low;
  logic [63:0] entry_low;
  logic        diagonal_large;
  logic [4:0]  identity_count;
  logic [1:0]  settle_count;

  // snapshot ring
  logic         ring_active;
  logic [5:0]   ring_requested;
  logic [5:0]   ring_received;
  logic [1:0]   ring_in_flight;
  logic [127:0] ring_buffer [2];
  logic         ring_head;
  logic [1:0]   ring_occupancy;
  logic         ring_pop;
  logic [31:0]  x;

  // operand parts
  logic [31:0] coefficient;
  logic [63:0] correlation_entry;
  logic        word_start;

  // Number the upper-triangle entries row by row
  function automatic logic [5:0] row_start(input logic [2:0] i);
    case (i)
      3'd0: row_start = 6'd0;
      3'd1: row_start = 6'd8;
      3'd2: row_start = 6'd15;
      3'd3: row_start = 6'd21;
      3'd4: row_start = 6'd26;
      3'd5: row_start = 6'd30;
      3'd6: row_start = 6'd33;
      default: row_start = 6'd35;
    endcase
  endfunction

  // Mark the diagonal entries
  function automatic logic diagonal(input logic [5:0] entry_number);
    case (entry_number)
      6'd0, 6'd8, 6'd15, 6'd21, 6'd26, 6'd30, 6'd33, 6'd35: diagonal = 1'b1;
      default: diagonal = 1'b0;
    endcase
  endfunction

  // Sign-extend a 16-bit complex value to the A operand
  function automatic logic [63:0] widen(input logic [31:0] value);
    return {{16{value[31]}}, value[31:16], {16{value[15]}}, value[15:0]};
  endfunction

  // Update control
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_RUN;
          end
        end
        STATE_RUN: begin
          if (finish) begin
            state <= STATE_IDLE;
          end else if (d_valid && q_negative) begin
            state <= STATE_SKIP;
          end
        end
        STATE_SKIP: begin
          if (identity_count == 5'd17 && reads_idle && ring_in_flight == 2'd0) begin
            state <= STATE_SETTLE;
          end
        end
        STATE_SETTLE: begin
          if (settle_count == 2'd1) begin
            state <= STATE_SKIP_DONE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign fetch_stop = state == STATE_RUN && d_valid && q_negative;
  assign finish = (state == STATE_RUN && write_granted && writes_done == 7'd127) || state == STATE_SKIP_DONE;
  assign skipped = state == STATE_SKIP_DONE;
  assign p_large = diagonal_large;

  always_ff @(posedge clk) begin
    if (start) begin
      base_address <= {bin, 4'd0} + {3'd0, bin, 1'b0};
    end
  end

  // Wait two cycles after the release so the ring shows its next head
  always_ff @(posedge clk) begin
    if (state == STATE_SETTLE) begin
      settle_count <= settle_count + 2'd1;
    end else begin
      settle_count <= '0;
    end
  end

  // Write the identity into the other copy of a skipped update
  always_ff @(posedge clk) begin
    if (state == STATE_SKIP) begin
      if (identity_count != 5'd17) begin
        identity_count <= identity_count + 5'd1;
      end
    end else begin
      identity_count <= '0;
    end
  end

  // Generate the operations step by step
  // Steps 4 and 7 run interleaved antenna by antenna: the residual of antenna a + 1,
  // then the new basis of antenna a. Each basis word is then read once for both steps
  // and the port runs at half rate. The residual of antenna 0 runs before step 5 while
  // the reciprocal is formed.
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_END;
      count <= '0;
      fused <= '0;
      row <= '0;
      column <= '0;
    end else if (start) begin
      phase <= PHASE_PROJECT;
      count <= '0;
      fused <= '0;
      row <= '0;
      column <= '0;
    end else if (fetch_stop) begin
      phase <= PHASE_END;
    end else if (advance && generated_valid) begin
      count <= count + 8'd1;
      case (phase)
        PHASE_PROJECT: begin
          if (count == 8'd255) begin
            phase <= PHASE_FILTER;
            count <= '0;
          end
        end
        PHASE_FILTER: begin
          if (count == 8'd63) begin
            phase <= PHASE_ENERGY;
            count <= '0;
          end
        end
        PHASE_ENERGY: begin
          if (count == 8'd7) begin
            phase <= PHASE_FIRST_RESIDUAL;
            count <= '0;
          end
        end
        PHASE_FIRST_RESIDUAL: begin
          if (count == 8'd7) begin
            phase <= PHASE_GAIN;
            count <= '0;
          end
        end
        PHASE_GAIN: begin
          if (count == 8'd7) begin
            phase <= PHASE_CORRELATION;
            count <= '0;
          end
        end
        PHASE_CORRELATION: begin
          if (column == 3'd7) begin
            row <= row + 3'd1;
            column <= row + 3'd1;
          end else begin
            column <= column + 3'd1;
          end
          if (count == 8'd35) begin
            phase <= PHASE_RESIDUAL;
            count <= '0;
          end
        end
        PHASE_RESIDUAL: begin
          if (count == 8'd7) begin
            phase <= PHASE_BASIS;
            count <= '0;
          end
        end
        PHASE_BASIS: begin
          if (count == 8'd7) begin
            count <= '0;
            fused <= fused + 5'd1;
            if (fused == 5'd31) begin
              phase <= PHASE_END;
            end else if (fused == 5'd30) begin
              phase <= PHASE_BASIS;
            end else begin
              phase <= PHASE_RESIDUAL;
            end
          end
        end
        default: begin
          phase <= PHASE_END;
        end
      endcase
    end
  end

  // Describe the operation of the current count
  always_comb begin
    logic [2:0] low;
    logic [2:0] high;
    generated = '0;
    generated_valid = phase != PHASE_END && state == STATE_RUN;
    generated_reads = 1'b0;
    generated_entry = '0;
    low = '0;
    high = '0;
    case (phase)
      PHASE_PROJECT: begin
        generated.kind = OP_PROJECT;
        generated.antenna = count[5:1];
        generated.column = {count[7:6], count[0]};
        generated.first = count[5:1] == 5'd0;
        generated.last = count[5:1] == 5'd31;
      end
      PHASE_FILTER: begin
        generated.kind = OP_FILTER;
        generated.row = count[5:3];
        generated.column = count[2:0];
        generated.conjugate = count[2:0] < count[5:3];
        low = generated.conjugate ? count[2:0] : count[5:3];
        high = generated.conjugate ? count[5:3] : count[2:0];
        generated.entry = row_start(low) + 6'(high - low);
        generated.first = count[2:0] == 3'd0;
        generated.last = count[2:0] == 3'd7;
        generated_reads = 1'b1;
        generated_entry = generated.entry;
      end
      PHASE_ENERGY: begin
        generated.kind = OP_ENERGY;
        generated.column = count[2:0];
        generated.first = count[2:0] == 3'd0;
        generated.last = count[2:0] == 3'd7;
      end
      PHASE_FIRST_RESIDUAL, PHASE_RESIDUAL: begin
        generated.kind = OP_RESIDUAL;
        generated.antenna = phase == PHASE_RESIDUAL ? fused + 5'd1 : 5'd0;
        generated.column = count[2:0];
        generated.first = count[2:0] == 3'd0;
        generated.last = count[2:0] == 3'd7;
      end
      PHASE_GAIN: begin
        generated.kind = OP_GAIN;
        generated.row = count[2:0];
        generated.first = 1'b1;
        generated.last = 1'b1;
      end
      PHASE_CORRELATION: begin
        generated.kind = OP_CORRELATION;
        generated.row = row;
        generated.column = column;
        generated.entry = count[5:0];
        generated.first = 1'b1;
        generated.last = 1'b1;
        generated_reads = 1'b1;
        generated_entry = count[5:0];
      end
      PHASE_BASIS: begin
        generated.kind = OP_BASIS;
        generated.antenna = fused;
        generated.column = count[2:0];
        generated.first = 1'b1;
        generated.last = 1'b1;
      end
      default: begin
        generated_valid = 1'b0;
      end
    endcase
  end

  // Read the correlation word two stages ahead of its use
  assign correlation_read = advance && generated_valid && generated_reads;
  assign correlation_read_address = base_address + 8'(generated_entry[5:1]);

  always_ff @(posedge clk) begin
    if (reset || fetch_stop) begin
      fetched_valid <= 1'b0;
      selected_valid <= 1'b0;
    end else if (advance) begin
      fetched_valid <= generated_valid;
      selected_valid <= fetched_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      fetched <= generated;
      selected <= fetched;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && fetched_valid && (fetched.kind == OP_FILTER || fetched.kind == OP_CORRELATION)) begin
      correlation_word <= correlation_read_data;
    end
  end

  // Issue when the operands are present
  // A lane result can be read 8 slots after its operation issued. The order of the steps
  // keeps every use at least that far behind, so nothing checks for hazards: y[7] in step 2,
  // h[7] in step 3 and g[0] in step 6 sit exactly 8 slots behind. A longer lane breaks them.
  assign word_start = selected.kind == OP_BASIS && !selected.column[0];

  always_comb begin
    case (selected.kind)
      OP_PROJECT: ready = lead_ready && ring_occupancy != 2'd0;
      OP_RESIDUAL: ready = lead_ready && (selected.column != 3'd0 || ring_occupancy != 2'd0);
      OP_GAIN: ready = reciprocal_ready;
      OP_BASIS: ready = !word_start || words_in_flight < write_free;
      default: ready = 1'b1;
    endcase
  end

  assign issue = selected_valid && ready;
  assign advance = !selected_valid || ready;

  assign select_trail = selected.kind == OP_BASIS;
  assign lead_advance = issue && (selected.kind == OP_PROJECT || selected.kind == OP_RESIDUAL) && selected.column[0];
  assign trail_pop = issue && (selected.kind == OP_PROJECT || selected.kind == OP_BASIS) && selected.column[0];
  assign ring_pop = issue && selected.antenna[1:0] == 2'd3 && ((selected.kind == OP_PROJECT && selected.column[0]) || (selected.kind == OP_RESIDUAL && selected.column == 3'd0));

  // Select the operands
  assign coefficient = selected.column[0] ? word[63:32] : word[31:0];
  assign correlation_entry = selected.entry[0] ? correlation_word[127:64] : correlation_word[63:0];
  assign x = ring_buffer[ring_head][32 * selected.antenna[1:0] +: 32];

  always_comb begin
    a_re = '0;
    a_im = '0;
    b_re = '0;
    b_im = '0;
    negate = SIGNS_A_CONJ_B;
    init_re = '0;
    init_im = '0;
    init_shift = 1'b0;
    tag.first = selected.first;
    tag.accumulator = selected.kind == OP_PROJECT && selected.column[0];
    tag.last = selected.last;
    tag.destination = DEST_Y;
    tag.index = '0;
    case (selected.kind)
      OP_PROJECT: begin
        {a_im, a_re} = widen(x);
        b_re = 18'(signed'(coefficient[15:0]));
        b_im = 18'(signed'(coefficient[31:16]));
        tag.index = 8'(selected.column);
      end
      OP_FILTER: begin
        {a_im, a_re} = correlation_entry;
        b_re = y_re[selected.column];
        b_im = y_im[selected.column];
        negate = selected.conjugate ? SIGNS_CONJ_A_B : SIGNS_A_B;
        tag.destination = DEST_H;
        tag.index = 8'(selected.row);
      end
      OP_ENERGY: begin
        a_re = h_re[selected.column];
        a_im = h_im[selected.column];
        b_re = y_re[selected.column];
        b_im = y_im[selected.column];
        tag.destination = DEST_Q;
      end
      OP_RESIDUAL: begin
        {a_im, a_re} = widen(coefficient);
        b_re = y_re[selected.column];
        b_im = y_im[selected.column];
        negate = SIGNS_MINUS_A_B;
        if (selected.first) begin
          {init_im, init_re} = widen(x);
        end
        tag.destination = DEST_E;
        tag.index = 8'(selected.antenna);
      end
      OP_GAIN: begin
        a_re = h_re[selected.row];
        a_im = h_im[selected.row];
        b_re = {1'b0, reciprocal};
        negate = SIGNS_A_B;
        tag.destination = DEST_G;
        tag.index = 8'(selected.row);
      end
      OP_CORRELATION: begin
        a_re = h_re[selected.column];
        a_im = h_im[selected.column];
        b_re = g_re[selected.row];
        b_im = g_im[selected.row];
        negate = SIGNS_MINUS_CONJ_A_B;
        {init_im, init_re} = correlation_entry;
        init_shift = 1'b1;
        tag.destination = DEST_T;
        tag.index = 8'(selected.entry);
      end
      default: begin
        a_re = 32'(signed'(e_re[selected.antenna[0]]));
        a_im = 32'(signed'(e_im[selected.antenna[0]]));
        b_re = g_re[selected.column];
        b_im = g_im[selected.column];
        {init_im, init_re} = widen(coefficient);
        init_shift = 1'b1;
        tag.destination = DEST_W;
        tag.index = {selected.antenna, selected.column};
      end
    endcase
  end

  // Read the snapshot five times: once for each beam pair of step 1 and once for the residual
  assign ring_read_request = ring_active && ring_requested != 6'(RING_READS) && 3'(ring_occupancy) + 3'(ring_in_flight) < 3'd2;
  assign ring_read_word = ring_requested[2:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_active <= 1'b0;
      ring_requested <= '0;
      ring_received <= '0;
      ring_in_flight <= 2'd0;
      ring_head <= 1'b0;
      ring_occupancy <= '0;
      snapshot_release <= 1'b0;
    end else begin
      if (start) begin
        ring_active <= 1'b1;
        ring_requested <= '0;
        ring_received <= '0;
      end else if (fetch_stop) begin
        ring_active <= 1'b0;
      end else if (ring_read_request && ring_read_grant) begin
        ring_requested <= ring_requested + 6'd1;
      end
      ring_in_flight <= ring_in_flight + 2'(ring_read_request && ring_read_grant) - 2'(ring_read_valid);
      if (ring_read_valid) begin
        ring_received <= ring_received + 6'd1;
      end
      if (start) begin
        ring_head <= 1'b0;
        ring_occupancy <= '0;
      end else begin
        if (ring_pop) begin
          ring_head <= ~ring_head;
        end
        ring_occupancy <= ring_occupancy + 2'(ring_read_valid) - 2'(ring_pop);
      end
      snapshot_release <= (state == STATE_RUN && ring_read_valid && ring_received == 6'(RING_READS - 1))
                        || (state == STATE_SKIP && identity_count == 5'd17 && reads_idle && ring_in_flight == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (ring_read_valid) begin
      ring_buffer[ring_head ^ ring_occupancy[0]] <= ring_read_data;
    end
  end

  // Store the lane results
  always_ff @(posedge clk) begin
    if (result_valid) begin
      case (result_tag.destination)
        DEST_Y: begin
          y_re[result_tag.index[2:0]] <= result_re[17:0];
          y_im[result_tag.index[2:0]] <= result_im[17:0];
        end
        DEST_H: begin
          h_re[result_tag.index[2:0]] <= result_re[31:0];
          h_im[result_tag.index[2:0]] <= result_im[31:0];
        end
        DEST_E: begin
          e_re[result_tag.index[0]] <= result_re[17:0];
          e_im[result_tag.index[0]] <= result_im[17:0];
        end
        DEST_G: begin
          g_re[result_tag.index[2:0]] <= result_re[17:0];
          g_im[result_tag.index[2:0]] <= result_im[17:0];
        end
        DEST_W: begin
          if (!result_tag.index[0]) begin
            basis_low <= {result_im[15:0], result_re[15:0]};
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Pair the new coefficients into basis words
  assign write_push = result_valid && result_tag.destination == DEST_W && result_tag.index[0];
  assign write_word = result_tag.index[7:1];
  assign write_data = {result_im[15:0], result_re[15:0], basis_low};

  always_ff @(posedge clk) begin
    if (reset || start) begin
      words_in_flight <= '0;
    end else begin
      words_in_flight <= words_in_flight + 3'(issue && word_start) - 3'(write_push);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      writes_done <= '0;
    end else if (write_granted) begin
      writes_done <= writes_done + 7'd1;
    end
  end

  // Keep the reciprocal for the gain step
  always_ff @(posedge clk) begin
    if (reset || start) begin
      reciprocal_ready <= 1'b0;
    end else if (r_valid) begin
      reciprocal_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid) begin
      reciprocal <= r;
      gain_shift <= s_offset;
    end
  end

  // Pair the new correlation entries into words and watch the diagonal
  always_ff @(posedge clk) begin
    if (entry_valid && !entry_index[0]) begin
      entry_low <= entry;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      diagonal_large <= 1'b0;
    end else if (entry_valid && diagonal(entry_index) && entry[31:30] == 2'b01) begin
      diagonal_large <= 1'b1;
    end
  end

  always_comb begin
    correlation_write = 1'b0;
    correlation_write_address = base_address + 8'(entry_index[5:1]);
    correlation_write_data = {entry, entry_low};
    if (state == STATE_SKIP) begin
      correlation_write = 1'b1;
      correlation_write_address = base_address + 8'(identity_count);
      correlation_write_data = identity_word(identity_count);
    end else if (entry_valid && entry_index[0]) begin
      correlation_write = 1'b1;
    end
  end

endmodule
