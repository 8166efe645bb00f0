// Tracker basis port
module fhc_tracker_basis_port (
  input  logic        clk,
  input  logic        reset,

  // update fetch
  input  logic        start,
  input  logic        stop,
  input  logic [3:0]  bin,
  output logic        reads_idle,
  output logic        read_issued,

  // prefetched words
  input  logic        select_trail,
  input  logic        lead_advance,
  input  logic        trail_pop,
  output logic        lead_ready,
  output logic [63:0] word,

  // write queue
  input  logic        write_push,
  input  logic        write_active,
  input  logic [3:0]  write_bin,
  input  logic [6:0]  write_word,
  input  logic [63:0] write_data,
  output logic [2:0]  write_free,
  output logic        write_granted,

  // basis bank
  output logic        basis_request,
  input  logic        basis_grant,
  output logic        basis_write,
  output logic        basis_active,
  output logic [3:0]  basis_bin,
  output logic [6:0]  basis_word,
  output logic [63:0] basis_write_data,
  input  logic        basis_read_valid,
  input  logic [63:0] basis_read_data
);

  localparam int DEPTH = 12;
  localparam int QUEUE = 4;

  // prefetch buffer
  logic [63:0] buffer [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  lead_pointer;
  logic [3:0]  trail_pointer;
  logic [3:0]  occupancy;
  logic [3:0]  lead_count;
  logic [3:0]  in_flight;

  // read order
  logic [3:0]  fetch_bin;
  logic [7:0]  read_count;
  logic        fetching;
  logic        read_allowed;
  logic [6:0]  read_word;

  // write queue
  logic        queue_active [QUEUE];
  logic [3:0]  queue_bin [QUEUE];
  logic [6:0]  queue_word [QUEUE];
  logic [63:0] queue_data [QUEUE];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;

  logic        request_free;
  logic        take_write;
  logic        take_read;
  logic        read_returned;

  // Step one reads the words beam pair by beam pair, the later steps antenna by antenna
  assign read_word = read_count[7] ? read_count[6:0] : {read_count[4:0], read_count[6:5]};
  assign read_allowed = fetching & (5'(occupancy) + 5'(in_flight) < 5'(DEPTH));

  // Choose the next request, writes first
  assign request_free = ~basis_request | basis_grant;
  assign take_write = request_free & (queue_count != 3'd0);
  assign take_read = request_free & (queue_count == 3'd0) & read_allowed;
  assign read_returned = basis_read_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      basis_request <= 1'b0;
    end else if (request_free) begin
      basis_request <= take_write | take_read;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      basis_write <= 1'b0;
      basis_active <= 1'b0;
      basis_bin <= '0;
      basis_word <= '0;
    end else if (take_write) begin
      basis_write <= 1'b1;
      basis_active <= queue_active[queue_head];
      basis_bin <= queue_bin[queue_head];
      basis_word <= queue_word[queue_head];
    end else if (take_read) begin
      basis_write <= 1'b0;
      basis_active <= 1'b0;
      basis_bin <= fetch_bin;
      basis_word <= read_word;
    end
  end

  always_ff @(posedge clk) begin
    if (take_write) begin
      basis_write_data <= queue_data[queue_head];
    end
  end

  assign write_granted = basis_request & basis_write & basis_grant;
  assign read_issued = take_read;

  // Count the reads of this update
  always_ff @(posedge clk) begin
    if (reset) begin
      fetching <= 1'b0;
      read_count <= '0;
    end else if (start) begin
      fetching <= 1'b1;
      read_count <= '0;
    end else if (stop) begin
      fetching <= 1'b0;
    end else if (take_read) begin
      read_count <= read_count + 8'd1;
      fetching <= read_count != 8'd255;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fetch_bin <= bin;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 4'(take_read) - 4'(read_returned);
    end
  end

  assign reads_idle = in_flight == 4'd0;

  // Fill the prefetch buffer in request order
  always_ff @(posedge clk) begin
    if (read_returned) begin
      buffer[write_pointer] <= basis_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      write_pointer <= '0;
      lead_pointer <= '0;
      trail_pointer <= '0;
      occupancy <= '0;
      lead_count <= '0;
    end else begin
      if (read_returned) begin
        write_pointer <= write_pointer == 4'(DEPTH - 1) ? 4'd0 : write_pointer + 4'd1;
      end
      if (lead_advance) begin
        lead_pointer <= lead_pointer == 4'(DEPTH - 1) ? 4'd0 : lead_pointer + 4'd1;
      end
      if (trail_pop) begin
        trail_pointer <= trail_pointer == 4'(DEPTH - 1) ? 4'd0 : trail_pointer + 4'd1;
      end
      occupancy <= occupancy + 4'(read_returned) - 4'(trail_pop);
      lead_count <= lead_count + 4'(read_returned) - 4'(lead_advance);
    end
  end

  assign lead_ready = lead_count != 4'd0;
  assign word = buffer[select_trail ? trail_pointer : lead_pointer];

  // Queue the writes
  always_ff @(posedge clk) begin
    if (write_push) begin
      queue_active[queue_tail] <= write_active;
      queue_bin[queue_tail] <= write_bin;
      queue_word[queue_tail] <= write_word;
      queue_data[queue_tail] <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (write_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (take_write) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(write_push) - 3'(take_write);
    end
  end

  assign write_free = 3'(QUEUE) - queue_count;

endmodule
