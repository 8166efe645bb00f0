// Slice top-level testbench

module fhc_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RB_BEATS = 29;
  localparam int STATUS_BEATS = 6;
  localparam int BEATS_PER_VECTOR = 4;
  localparam int VECTORS_PER_RB = 12;
  localparam int MAX_RBS = 35;
  localparam int INITIAL_RESET_CYCLES = 16;
  localparam longint MIN_RESET_CYCLES = 8;
  localparam int RESET_CHECK_EDGE = 3;
  localparam longint UNKNOWN_CHECK_CYCLE = 10;
  localparam int FILL_CYCLES = 256;
  localparam int FILL_LIMIT = 320;
  localparam int UPDATE_LIMIT = 990;
  localparam real VECTOR_LIMIT = real'(fhc_pkg::CYCLES_PER_VECTOR);
  localparam longint PROGRESS_LIMIT = 50000;
  localparam int QUIET_TAIL = 2000;
  localparam longint REPORT_INTERVAL = 10000;
  localparam int OUTPUT_HOLD_CYCLES = 4;
  localparam int SCAN_LIMIT = 100000;

  // Slice ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic slot_start = 1'b0;
  logic [255:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  fhc_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .slot_start    (slot_start),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run options
  string test_name = "";
  real period_ns = 0.980;
  int stall_mode = 0;
  int seed = 1;
  longint max_cycles = 0;

  // Case contents
  byte command_kind [$];
  longint command_count [$];
  bit command_last [$];
  logic [255:0] command_data [$];
  bit expect_last [$];
  logic [63:0] expect_data [$];
  int segment_start [$];
  logic [63:0] status_data [$];
  logic [63:0] status_mask [$];
  int status_total = 0;
  int reset_commands = 0;

  // Bench state
  bit started = 1'b0;
  bit done = 1'b0;
  longint cycle = 0;
  longint last_progress = 0;
  bit waiting = 1'b0;
  string wait_reason = "";
  bit hold_output = 1'b0;
  bit shifting = 1'b0;
  int reset_edges = 0;
  int high_edges = 0;

  // Input side state
  int beats_accepted = 0;
  longint input_stall_cycles = 0;
  int input_segment = 0;
  int rb_match = 0;
  int status_requested = 0;
  int resets_applied = 0;
  bit discard_to_last = 1'b1;
  bit inside_packet = 1'b0;
  bit symbol_open = 1'b0;
  logic [7:0] symbol_slot = '0;
  logic [3:0] symbol_number = '0;
  bit symbol_dmrs = 1'b0;
  int symbol_first_rb = 0;
  int symbol_rb_count = 0;
  int symbol_beats = 0;
  longint first_vector_cycle = -1;
  longint last_vector_cycle = -1;
  int vectors = 0;
  bit lanes_idle = 1'b1;
  longint busy_header_cycle = -1;
  longint beat_deadline = -1;

  // Output side state
  int output_segment = 0;
  int output_pointer = 0;
  int output_kind = 0;
  int output_beat = 0;
  logic [63:0] status_beats [STATUS_BEATS];
  int status_received = 0;
  int status_skipped = 0;
  int rb_packets_received = 0;
  string mismatch = "";
  bit [7:0] beams_differing = '0;
  int max_update_cycles = 0;
  bit updates_seen = 1'b0;
  bit previous_pending = 1'b0;
  logic [63:0] previous_data = '0;
  logic previous_last = 1'b0;
  bit was_in_reset = 1'b1;
  bit fill_pending = 1'b1;
  int releases = 0;
  int stall_phase = 0;
  int stall_left = 0;
  logic [31:0] random_state = 32'h1;

  // Stop on the first fault
  task automatic fail(input string message);
    if (!done) begin
      done = 1'b1;
      $display("ERROR at cycle %0d: %s", cycle, message);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Split expected data into its fields
  function automatic string describe_rb_header(input logic [63:0] header);
    return $sformatf("slot %0d symbol %0d rb %0d dmrs %0d truncated %0d",
                     header[23:16], header[11:8], header[29:24], header[5], header[4]);
  endfunction

  function automatic int segment_end(input int segment);
    if (segment + 1 < segment_start.size()) begin
      return segment_start[segment + 1];
    end
    return expect_data.size();
  endfunction

  function automatic logic [31:0] next_random();
    logic [31:0] value;
    value = random_state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state = value;
    return value;
  endfunction

  // Read input.txt
  task automatic load_input(input string path);
    int file;
    int items;
    int last;
    longint count;
    logic [255:0] data;
    string line;
    string word;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) != 0) begin
      word = "";
      items = $sscanf(line, "%s", word);
      if (items < 1 || word == "" || word.getc(0) == "#") begin
        continue;
      end
      if (word == "B") begin
        items = $sscanf(line, "B %d %h", last, data);
        if (items != 2) begin
          fail($sformatf("%s: bad beat line: %s", path, line));
          return;
        end
        command_kind.push_back("B");
        command_count.push_back(0);
        command_last.push_back(last[0]);
        command_data.push_back(data);
      end else if (word == "I" || word == "X" || word == "Q" || word == "C" || word == "D") begin
        items = $sscanf(line, "%s %d", word, count);
        if (items != 2 || count < 0) begin
          fail($sformatf("%s: bad command line: %s", path, line));
          return;
        end
        command_kind.push_back(word.getc(0));
        command_count.push_back(count);
        command_last.push_back(1'b0);
        command_data.push_back('0);
        if (word == "X") begin
          if (count < MIN_RESET_CYCLES) begin
            fail($sformatf("%s: reset of %0d cycles is below the minimum of %0d", path, count, MIN_RESET_CYCLES));
            return;
          end
          reset_commands++;
        end
        if (word == "C" && (count < 1 || count > SCAN_LIMIT)) begin
          fail($sformatf("%s: scan shift of %0d cycles", path, count));
          return;
        end
      end else if (word == "S") begin
        command_kind.push_back("S");
        command_count.push_back(1);
        command_last.push_back(1'b0);
        command_data.push_back('0);
      end else begin
        fail($sformatf("%s: unknown command: %s", path, line));
        return;
      end
    end
    $fclose(file);
  endtask

  // Read expected.txt
  task automatic load_expected(input string path);
    int file;
    int items;
    int last;
    logic [63:0] data;
    string line;
    string word;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    segment_start.push_back(0);
    while ($fgets(line, file) != 0) begin
      word = "";
      items = $sscanf(line, "%s", word);
      if (items < 1 || word == "" || word.getc(0) == "#") begin
        continue;
      end
      if (word == "X") begin
        segment_start.push_back(expect_data.size());
        continue;
      end
      items = $sscanf(line, "%d %h", last, data);
      if (items != 2) begin
        fail($sformatf("%s: bad line: %s", path, line));
        return;
      end
      expect_last.push_back(last[0]);
      expect_data.push_back(data);
    end
    $fclose(file);

    // Check the packet framing of every segment
    for (int segment = 0; segment < segment_start.size(); segment++) begin
      int first;
      int length;
      first = segment_start[segment];
      length = segment_end(segment) - first;
      if (length % RB_BEATS != 0) begin
        fail($sformatf("%s: segment %0d has %0d beats, not whole RB packets", path, segment, length));
        return;
      end
      for (int index = first; index < first + length; index++) begin
        bit closing;
        closing = ((index - first) % RB_BEATS) == RB_BEATS - 1;
        if (expect_last[index] != closing) begin
          fail($sformatf("%s: beat %0d has last %0d in the wrong place", path, index, expect_last[index]));
          return;
        end
        if ((index - first) % RB_BEATS == 0 && expect_data[index][3:0] != 4'd1) begin
          fail($sformatf("%s: beat %0d is not an RB header", path, index));
          return;
        end
      end
    end
  endtask

  // Read status.txt
  task automatic load_status(input string path);
    int file;
    int items;
    logic [63:0] data [STATUS_BEATS];
    logic [63:0] mask [STATUS_BEATS];
    string line;
    string word;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) != 0) begin
      word = "";
      items = $sscanf(line, "%s", word);
      if (items < 1 || word == "" || word.getc(0) == "#") begin
        continue;
      end
      items = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h",
                      data[0], mask[0], data[1], mask[1], data[2], mask[2],
                      data[3], mask[3], data[4], mask[4], data[5], mask[5]);
      if (items != 2 * STATUS_BEATS) begin
        fail($sformatf("%s: bad line: %s", path, line));
        return;
      end
      for (int beat = 0; beat < STATUS_BEATS; beat++) begin
        status_data.push_back(data[beat]);
        status_mask.push_back(mask[beat]);
      end
      status_total++;
    end
    $fclose(file);
  endtask

  // Match RB packets of one symbol packet in expected.txt
  // A packet cut short by tlast on an RB boundary may or may not send the next, empty RB, so that packet is matched only when its header says truncated.
  task automatic match_symbol(input int whole_rbs, input bit maybe_extra);
    int limit;
    limit = segment_end(input_segment);
    for (int rb = 0; rb < whole_rbs + (maybe_extra ? 1 : 0); rb++) begin
      logic [63:0] header;
      if (rb_match + RB_BEATS > limit) begin
        return;
      end
      header = expect_data[rb_match];
      if (header[23:16] != symbol_slot || header[11:8] != symbol_number || header[5] != symbol_dmrs
          || header[29:24] != 6'(symbol_first_rb + rb)) begin
        return;
      end
      if (rb == whole_rbs && !header[4]) begin
        return;
      end
      rb_match += RB_BEATS;
    end
  endtask

  // Close a symbol packet that ended early
  task automatic close_early_symbol();
    int whole_vectors;
    whole_vectors = symbol_beats / BEATS_PER_VECTOR;
    if (whole_vectors % VECTORS_PER_RB != 0) begin
      match_symbol(whole_vectors / VECTORS_PER_RB + 1, 1'b0);
    end else begin
      match_symbol(whole_vectors / VECTORS_PER_RB, 1'b1);
    end
    symbol_open = 1'b0;
  endtask

  // Follow the packets of the accepted input
  task automatic note_input_beat(input bit last, input logic [255:0] data);
    if (discard_to_last) begin
      discard_to_last = !last;
      return;
    end
    if (!inside_packet) begin
      symbol_open = 1'b0;
      if (data[3:0] == 4'd1) begin
        symbol_number = data[11:8];
        symbol_dmrs = data[12];
        symbol_slot = data[23:16];
        symbol_first_rb = int'(data[29:24]);
        symbol_rb_count = int'(data[37:32]);
        symbol_beats = 0;
        symbol_open = symbol_rb_count >= 1 && symbol_first_rb + symbol_rb_count <= MAX_RBS;
        if (symbol_open && lanes_idle) begin
          lanes_idle = 1'b0;
          busy_header_cycle = cycle;
        end
        if (symbol_open && last) begin
          close_early_symbol();
        end
      end else if (data[3:0] == 4'd3 && last) begin
        status_requested++;
      end
      inside_packet = !last;
      return;
    end
    if (symbol_open) begin
      symbol_beats++;
      if (symbol_beats == 1 && first_vector_cycle < 0) begin
        first_vector_cycle = cycle;
      end
      if (symbol_beats == symbol_rb_count * VECTORS_PER_RB * BEATS_PER_VECTOR) begin
        match_symbol(symbol_rb_count, 1'b0);
        last_vector_cycle = cycle;
        vectors += symbol_rb_count * VECTORS_PER_RB;
        symbol_open = 1'b0;
      end else if (last) begin
        close_early_symbol();
      end
    end
    if (last) begin
      inside_packet = 1'b0;
    end
  endtask

  // Check that a beat was transferred while its fill still ran
  // The case counts the deadline from the first symbol header since the lanes were last idle. It follows from the
  // lane time and the two vector buffers, which hold the last zero vector of the fill back at least that long.
  task automatic check_deadline();
    longint elapsed;
    elapsed = cycle - busy_header_cycle;
    if (lanes_idle) begin
      fail($sformatf("input beat %0d has a deadline but no symbol header keeps the lanes busy", beats_accepted));
    end else if (elapsed > beat_deadline) begin
      fail($sformatf("input beat %0d transferred %0d cycles after the symbol header at cycle %0d, beyond the %0d cycles in which its fill surely runs",
                     beats_accepted, elapsed, busy_header_cycle, beat_deadline));
    end else if (!done) begin
      $display("input beat %0d transferred %0d cycles after the symbol header at cycle %0d, within %0d",
               beats_accepted, elapsed, busy_header_cycle, beat_deadline);
    end
    beat_deadline = -1;
  endtask

  // Drive one input beat until it is taken
  task automatic drive_beat(input bit last, input logic [255:0] data);
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    waiting = 1'b1;
    wait_reason = $sformatf("input beat %0d", beats_accepted);
    while (s_axis_tready !== 1'b1) begin
      if (!fill_pending) begin
        input_stall_cycles++;
      end
      @(negedge clk);
    end
    waiting = 1'b0;
    if (beat_deadline >= 0) begin
      check_deadline();
    end
    beats_accepted++;
    last_progress = cycle;
    note_input_beat(last, data);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  // Pulse the slot strobe
  task automatic pulse_strobe();
    s_axis_tvalid = 1'b0;
    slot_start = 1'b1;
    @(negedge clk);
    slot_start = 1'b0;
  endtask

  // Wait until the output has caught up with the input
  task automatic drain(input longint extra);
    s_axis_tvalid = 1'b0;
    waiting = 1'b1;
    while (output_segment != input_segment || output_pointer < rb_match || status_received < status_requested) begin
      wait_reason = $sformatf("output: RB beat %0d of %0d, status packet %0d of %0d",
                              output_pointer, rb_match, status_received, status_requested);
      @(negedge clk);
    end
    waiting = 1'b0;
    lanes_idle = 1'b1;
    if (!done) begin
      $display("drain at cycle %0d: %0d RB packets and %0d status packets delivered", cycle, rb_packets_received, status_received);
    end
    repeat (int'(extra)) @(negedge clk);
  endtask

  // Apply reset from the case file
  // Every second reset also holds an input beat and an output beat across the reset edges, and pulses the strobe in mid-reset.
  task automatic apply_reset(input longint length, input bit next_is_beat);
    bit hold_beats;
    hold_beats = (resets_applied % 2) == 1;
    resets_applied++;
    if (hold_beats) begin
      hold_output = 1'b1;
      repeat (OUTPUT_HOLD_CYCLES) @(negedge clk);
      s_axis_tdata = 256'h23_00A5_1501;
      s_axis_tlast = 1'b0;
      s_axis_tvalid = 1'b1;
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
    end
    $display("reset %0d: %0d cycles at cycle %0d, input beat held %0d, output beat pending %0d",
             resets_applied, length, cycle, hold_beats, m_axis_tvalid);
    rst_n = 1'b0;
    for (longint index = 0; index < length; index++) begin
      slot_start = hold_beats && index == length / 2;
      @(negedge clk);
    end
    slot_start = 1'b0;
    rst_n = 1'b1;
    hold_output = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;

    // Restart the input bookkeeping in the next segment
    // A status request that the reset cut off is skipped in status.txt, as RB packets are.
    if (status_requested > status_received && !done) begin
      $display("reset %0d: %0d status request(s) not answered before the reset, skipped", resets_applied, status_requested - status_received);
    end
    status_skipped += status_requested - status_received;
    input_segment++;
    rb_match = segment_start[input_segment];
    status_requested = status_received;
    discard_to_last = 1'b1;
    inside_packet = 1'b0;
    symbol_open = 1'b0;
    lanes_idle = 1'b1;

    // Wait for the input to open, unless a beat follows, which is then offered at once and taken in the first ready cycle
    if (!next_is_beat) begin
      waiting = 1'b1;
      wait_reason = "s_axis_tready after reset";
      while (s_axis_tready !== 1'b1) begin
        @(negedge clk);
      end
      waiting = 1'b0;
    end
  endtask

  // Shift random data into the scan chains
  // The slice state after a shift is undefined, so the case resets the slice next, and the outputs are
  // not judged from the start of the shift until that reset ends.
  task automatic scan_shift(input longint length);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    hold_output = 1'b1;
    shifting = 1'b1;
    $display("scan shift: %0d cycles at cycle %0d", length, cycle);
    test_mode = 1'b1;
    @(negedge clk);
    scan_en = 1'b1;
    for (longint index = 0; index < length; index++) begin
      scan_in = 16'(next_random());
      @(negedge clk);
    end
    scan_en = 1'b0;
    scan_in = '0;
    @(negedge clk);
    test_mode = 1'b0;
    @(negedge clk);
  endtask

  // Set the cycle limit from the case
  task automatic set_cycle_limit();
    longint limit;
    limit = 100000;
    for (int index = 0; index < command_kind.size(); index++) begin
      case (command_kind[index])
        "B": limit += 40;
        "X": limit += command_count[index] + 2 * FILL_LIMIT;
        "Q": limit += command_count[index] + 20000;
        "C": limit += command_count[index] + 4;
        "D": limit += 0;
        default: limit += command_count[index];
      endcase
    end
    if (stall_mode != 0) begin
      limit *= 4;
    end
    if (max_cycles == 0) begin
      max_cycles = limit;
    end
  endtask

  // Clock
  initial begin
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns < 0.1) begin
      period_ns = 0.980;
    end
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = $rtoi(period_ns * 1000.0 + 0.5) / 1000.0 - high_ns;
    clk = 1'b0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Count edges in and after reset
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges <= reset_edges + 1;
      high_edges <= 0;
    end else begin
      reset_edges <= 0;
      high_edges <= high_edges + 1;
    end
  end

  // Run the case
  initial begin
    string folder;

    rst_n = 1'b0;
    slot_start = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // Read the options
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    if (!$value$plusargs("stall=%d", stall_mode)) begin
      stall_mode = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 0;
    end
    random_state = 32'(seed) * 32'h9E37_79B9 ^ 32'h2545_F491;
    if (random_state == 0) begin
      random_state = 32'h1;
    end

    // Read the case
    folder = {"tests/cases/", test_name, "/"};
    load_input({folder, "input.txt"});
    load_expected({folder, "expected.txt"});
    load_status({folder, "status.txt"});
    if (segment_start.size() != reset_commands + 1) begin
      fail($sformatf("input.txt has %0d resets but expected.txt has %0d", reset_commands, segment_start.size() - 1));
    end
    set_cycle_limit();
    if (!done) begin
      $display("test %s: %0d commands, %0d RB packets expected in %0d segments, %0d status packets, period %0.3f ns, stall %0d, seed %0d, limit %0d cycles",
               test_name, command_kind.size(), expect_data.size() / RB_BEATS, segment_start.size(), status_total,
               period_ns, stall_mode, seed, max_cycles);
    end
    started = 1'b1;

    // Reset at power-up
    repeat (INITIAL_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // Execute the commands
    for (int index = 0; index < command_kind.size(); index++) begin
      case (command_kind[index])
        "B": drive_beat(command_last[index], command_data[index]);
        "I": begin
          s_axis_tvalid = 1'b0;
          repeat (int'(command_count[index])) @(negedge clk);
        end
        "S": pulse_strobe();
        "X": apply_reset(command_count[index], index + 1 < command_kind.size() && command_kind[index + 1] == "B");
        "Q": drain(command_count[index]);
        "C": scan_shift(command_count[index]);
        "D": beat_deadline = command_count[index];
        default: fail("unknown command");
      endcase
    end

    // Collect the rest of the output
    s_axis_tvalid = 1'b0;
    waiting = 1'b1;
    while (output_segment != input_segment || output_pointer < segment_end(input_segment)
           || status_received + status_skipped < status_total) begin
      wait_reason = $sformatf("final output: RB beat %0d of %0d, status packet %0d of %0d",
                              output_pointer, segment_end(input_segment), status_received + status_skipped, status_total);
      @(negedge clk);
    end
    waiting = 1'b0;
    repeat (QUIET_TAIL) @(negedge clk);
    if (output_kind != 0) begin
      fail("output stopped inside a packet");
    end

    // Report the figures
    if (rb_match != segment_end(input_segment) && !done) begin
      $display("note: the input accounts for RB beat %0d of %0d, so some drains may have ended early", rb_match, segment_end(input_segment));
    end
    if (!done) begin
      $display("summary: %0d cycles, %0d input beats, %0d RB packets, %0d status packets, %0d resets, input waited %0d cycles",
               cycle, beats_accepted, rb_packets_received, status_received, resets_applied, input_stall_cycles);
    end
    if (test_name == "workload" && stall_mode == 0 && vectors > 1 && !done) begin
      real cycles_per_vector;
      cycles_per_vector = real'(last_vector_cycle - first_vector_cycle) / real'(vectors - 1);
      $display("FIGURE cycles_per_vector %0.2f", cycles_per_vector);
      if (cycles_per_vector > VECTOR_LIMIT) begin
        fail($sformatf("%0.2f cycles per vector over %0d vectors, above %0.0f", cycles_per_vector, vectors, VECTOR_LIMIT));
      end
    end
    if (updates_seen && !done) begin
      $display("FIGURE update_cycles %0d", max_update_cycles);
      if (max_update_cycles > UPDATE_LIMIT) begin
        fail($sformatf("update took %0d cycles, above %0d", max_update_cycles, UPDATE_LIMIT));
      end
    end
    if (!done) begin
      done = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  end

  // Check one received status packet
  task automatic check_status();
    int index;
    int first;
    logic [63:0] difference;
    int update_cycles;
    int last_update_cycles;
    index = status_received + status_skipped;
    if (index >= status_total) begin
      fail($sformatf("status packet %0d received, only %0d expected", index, status_total));
      return;
    end
    first = index * STATUS_BEATS;
    for (int beat = 0; beat < STATUS_BEATS; beat++) begin
      difference = (status_beats[beat] ^ status_data[first + beat]) & status_mask[first + beat];
      if (difference != 0) begin
        fail($sformatf("status packet %0d beat %0d: expected %016h mask %016h, received %016h (differs in %016h)",
                       index, beat, status_data[first + beat], status_mask[first + beat],
                       status_beats[beat], difference));
        return;
      end
    end
    update_cycles = int'(status_beats[2][47:32]);
    last_update_cycles = int'(status_beats[2][63:48]);
    if (last_update_cycles > update_cycles) begin
      fail($sformatf("status packet %0d: last_update_cycles %0d above update_cycles %0d",
                     index, last_update_cycles, update_cycles));
      return;
    end
    if (status_beats[2][31:0] != 0) begin
      updates_seen = 1'b1;
      if (update_cycles > max_update_cycles) begin
        max_update_cycles = update_cycles;
      end
    end
    if (!done) begin
      $display("status packet %0d at cycle %0d: vectors %0d, rb_packets %0d, updates %0d, update_cycles %0d",
               index, cycle, status_beats[1][31:0], status_beats[1][63:32],
               status_beats[2][31:0], update_cycles);
    end
    status_received++;
  endtask

  // Check one output beat
  task automatic take_output_beat(input logic last, input logic [63:0] data);
    int length;
    last_progress = cycle;
    if (output_beat == 0) begin
      if (data[3:0] == 4'd1) begin
        output_kind = 1;
      end else if (data[3:0] == 4'd2) begin
        output_kind = 2;
      end else begin
        fail($sformatf("output packet starts with type %0d: %016h", data[3:0], data));
        return;
      end
    end
    length = (output_kind == 1) ? RB_BEATS : STATUS_BEATS;
    if (last !== (output_beat == length - 1)) begin
      fail($sformatf("%s packet beat %0d of %0d has tlast %0b",
                     (output_kind == 1) ? "RB" : "status", output_beat, length, last));
      return;
    end
    if (output_kind == 1) begin
      if (output_segment != input_segment && reset_edges == 0) begin
        fail("RB beat received in the wrong reset segment");
        return;
      end
      if (output_pointer >= segment_end(output_segment)) begin
        fail($sformatf("RB beat %0d received beyond the %0d expected beats: last %0b data %016h",
                       output_pointer, segment_end(output_segment), last, data));
        return;
      end
      // Compare to the end of the packet so the report can name every beam that differs
      if (last !== expect_last[output_pointer] || data !== expect_data[output_pointer]) begin
        if (mismatch == "") begin
          mismatch = $sformatf("RB beat %0d (segment %0d, packet %0d, beat %0d of %s) expected last %0b data %016h, received last %0b data %016h",
                               output_pointer, output_segment, output_pointer / RB_BEATS, output_beat,
                               describe_rb_header(expect_data[output_pointer - output_beat]),
                               expect_last[output_pointer], expect_data[output_pointer], last, data);
        end
        for (int byte_index = 0; byte_index < 8; byte_index++) begin
          if (output_beat > 0 && data[8 * byte_index +: 8] !== expect_data[output_pointer][8 * byte_index +: 8]) begin
            beams_differing[(8 * (output_beat - 1) + byte_index) / 28] = 1'b1;
          end
        end
      end
      output_pointer++;
    end else begin
      status_beats[output_beat] = data;
    end
    output_beat++;
    if (output_beat == length) begin
      if (output_kind == 1) begin
        rb_packets_received++;
        if (mismatch != "") begin
          fail($sformatf("%s; beams differing in this packet (bit per beam) %08b", mismatch, beams_differing));
          return;
        end
      end else begin
        check_status();
      end
      output_beat = 0;
      output_kind = 0;
    end
  endtask

  // Choose the output ready for this cycle
  function automatic logic choose_ready();
    logic [31:0] draw;
    if (hold_output) begin
      return 1'b0;
    end
    if (stall_mode == 0) begin
      return 1'b1;
    end
    if (stall_left == 0) begin
      draw = next_random() % 100;
      if (draw < 40) begin
        stall_phase = 0;
        stall_left = 1 + int'(next_random() % 400);
      end else if (draw < 70) begin
        stall_phase = 1;
        stall_left = 16 + int'(next_random() % 800);
      end else if (draw < 95) begin
        stall_phase = 2;
        stall_left = 1 + int'(next_random() % 1500);
      end else begin
        stall_phase = 2;
        stall_left = 6000 + int'(next_random() % 8000);
      end
    end
    stall_left--;
    case (stall_phase)
      0: return 1'b1;
      1: return next_random() % 2 == 0;
      default: return 1'b0;
    endcase
  endfunction

  // Check both streams every cycle
  // Signals are driven and sampled at the falling edge, where the slice's registered outputs are stable.
  always @(negedge clk) begin
    logic ready;
    bit taken;
    if (started && !done) begin
      cycle++;
      ready = choose_ready();
      m_axis_tready = ready;
      taken = (m_axis_tvalid === 1'b1) && ready;

      // Check for unknown handshakes
      if (cycle > UNKNOWN_CHECK_CYCLE && !shifting
          && ($isunknown(m_axis_tvalid) || $isunknown(m_axis_tlast) || $isunknown(s_axis_tready))) begin
        fail($sformatf("unknown handshake: m_axis_tvalid %b m_axis_tlast %b s_axis_tready %b",
                       m_axis_tvalid, m_axis_tlast, s_axis_tready));
      end

      // Check the handshakes in reset
      if (reset_edges >= RESET_CHECK_EDGE && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
        fail($sformatf("%0d edges into reset: s_axis_tready %b m_axis_tvalid %b, both must be low",
                       reset_edges, s_axis_tready, m_axis_tvalid));
      end

      // Start a segment when reset ends
      if (reset_edges == 0 && was_in_reset) begin
        if (releases > 0) begin
          output_segment++;
          output_pointer = segment_start[output_segment];
        end
        releases++;
        output_kind = 0;
        output_beat = 0;
        previous_pending = 1'b0;
        fill_pending = 1'b1;
        shifting = 1'b0;
      end
      was_in_reset = reset_edges > 0;

      // Check the default fill after reset
      if (fill_pending && reset_edges == 0) begin
        if (m_axis_tvalid !== 1'b0) begin
          fail("m_axis_tvalid high before s_axis_tready rose after reset");
        end
        if (s_axis_tready === 1'b1) begin
          fill_pending = 1'b0;
          if (high_edges < FILL_CYCLES) begin
            fail($sformatf("s_axis_tready rose %0d cycles after reset, before the %0d-cycle fill", high_edges, FILL_CYCLES));
          end else if (!done) begin
            $display("reset release %0d: s_axis_tready rose %0d cycles after rst_n", releases, high_edges);
          end
        end else if (high_edges > FILL_LIMIT) begin
          fail($sformatf("s_axis_tready still low %0d cycles after reset", high_edges));
        end
      end

      // Check that a waiting output beat holds
      if (previous_pending && reset_edges == 0 && !shifting) begin
        if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== previous_data || m_axis_tlast !== previous_last) begin
          fail($sformatf("output beat changed before it was taken: valid %b last %b data %016h, was last %b data %016h",
                         m_axis_tvalid, m_axis_tlast, m_axis_tdata, previous_last, previous_data));
        end
      end
      previous_pending = (m_axis_tvalid === 1'b1) && !ready;
      previous_data = m_axis_tdata;
      previous_last = m_axis_tlast;

      // Check the beat taken at the next edge
      // Beats before the first reset has ended come from a random start and are not judged.
      if (taken && releases > 0 && !done) begin
        take_output_beat(m_axis_tlast, m_axis_tdata);
      end

      // Stop a run that hangs
      if (waiting && cycle - last_progress > PROGRESS_LIMIT) begin
        fail($sformatf("watchdog: no transfer for %0d cycles while waiting for %s", PROGRESS_LIMIT, wait_reason));
      end
      if (cycle > max_cycles) begin
        fail($sformatf("watchdog: run limit of %0d cycles reached", max_cycles));
      end

      // Report progress
      if (cycle % REPORT_INTERVAL == 0 && !done) begin
        $display("cycle %0d: %0d input beats, %0d RB packets, %0d status packets",
                 cycle, beats_accepted, rb_packets_received, status_received);
      end
    end
  end

endmodule
