// ============================================================================
// pool_latency_tb.sv : pool read latency of every bank and lane
// ============================================================================

`timescale 1ns/1ps

module pool_latency_tb;

  import tdf_pkg::*;

  localparam int ROWS = 8;

  logic                     clk = 1'b0;
  logic                     reset = 1'b1;
  logic [1:0][1:0]          request_valid = '0;
  pool_request_t [1:0][1:0] request = '0;
  logic [1:0][1:0]          request_taken;
  logic [15:0]              fill_write = '0;
  logic [15:0][7:0]         fill_row = '0;
  logic [15:0][127:0]       fill_data = '0;
  logic [15:0]              fill_accepted;
  logic [1:0]               out_valid;
  logic [1:0][127:0]        out_descriptor;
  descriptor_tag_t [1:0]    out_tag;

  pool_store u_pool_store (
    .clk            (clk),
    .reset          (reset),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .request_valid  (request_valid),
    .request        (request),
    .request_taken  (request_taken),
    .fill_write     (fill_write),
    .fill_row       (fill_row),
    .fill_data      (fill_data),
    .fill_accepted  (fill_accepted),
    .out_valid      (out_valid),
    .out_descriptor (out_descriptor),
    .out_tag        (out_tag)
  );

  always #0.56 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  function automatic logic [7:0] row_of(int index);
    return 8'(index * 37 + 5);
  endfunction

  function automatic logic [127:0] word_of(int bank, logic [7:0] row);
    return {8'(bank), row, 16'hA5C3, {3{32'(bank * 7919 + row * 104729)}}};
  endfunction

  // --------------------------------------------------------------------------
  // Lane model
  // --------------------------------------------------------------------------

  // Each lane presents its oldest pending read and the one after it, as the
  // chainer does. A read's slot is the cycle at which it would stand first
  // at P0 in an unstalled stream, and latency is counted from that slot.
  typedef struct {
    int          bank;
    logic [7:0]  row;
    int          id;
    int          order;
    int          slot;
    int          expected;
  } read_t;

  read_t pending [2][$];
  read_t flight  [2][$];
  int    behind  [2] = '{0, 0};
  int    next_id = 0;
  int    next_order [2] = '{0, 0};

  string test_name;
  int    reads;
  int    errors;
  int    latency_seen [2][16];

  task automatic add_read(int lane, int bank, int index, int slot);
    read_t entry;
    entry.bank     = bank;
    entry.row      = row_of(index);
    entry.id       = next_id;
    entry.order    = next_order[lane];
    entry.slot     = slot;
    entry.expected = 5;
    next_id        = (next_id + 1) % 1024;
    next_order[lane]++;
    pending[lane].push_back(entry);
  endtask

  // Candidates for the coming cycle, set just after the rising edge
  always @(posedge clk) begin
    #0.1;
    for (int lane = 0; lane < 2; lane++) begin
      request_valid[lane] = '0;
      for (int index = 0; index < 2; index++) begin
        if (pending[lane].size() > index && pending[lane][index].slot <= cycle + index) begin
          request_valid[lane][index]       = 1'b1;
          request[lane][index].bank        = 4'(pending[lane][index].bank);
          request[lane][index].row         = pending[lane][index].row;
          request[lane][index].tag.queue   = 10'(pending[lane][index].id);
          request[lane][index].tag.sop     = 1'b0;
          request[lane][index].tag.eop     = 1'b0;
        end
      end
    end
  end

  // Takes and outputs, sampled late in the cycle
  always @(negedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      read_t entry;

      // A lane that waits once runs one cycle behind until it is idle
      if (!request_valid[lane][0]) begin
        behind[lane] = 0;
      end else if (!request_taken[lane][0]) begin
        behind[lane]++;
      end
      // Reads leave in lane order, whichever was taken first
      for (int index = 1; index >= 0; index--) begin
        if (request_valid[lane][index] && request_taken[lane][index]) begin
          int position;
          entry = pending[lane][index];
          pending[lane].delete(index);
          entry.expected = 5 + behind[lane];
          position = flight[lane].size();
          while (position > 0 && flight[lane][position - 1].order > entry.order) position--;
          flight[lane].insert(position, entry);
        end
      end

      if (out_valid[lane]) begin
        if (flight[lane].size() == 0) begin
          $display("FAIL pool_latency/%0s: lane %0d output with no read taken", test_name, lane);
          errors++;
        end else begin
          int latency;
          entry = flight[lane].pop_front();
          latency = cycle - entry.slot;
          latency_seen[lane][entry.bank] = latency;
          reads++;
          if (out_tag[lane].queue != 10'(entry.id) || out_descriptor[lane] !== word_of(entry.bank, entry.row)) begin
            if (errors < 8)
              $display("FAIL pool_latency/%0s: lane %0d bank %0d row %0d, wrong descriptor or order (tag %0d, read %0d)",
                       test_name, lane, entry.bank, entry.row, out_tag[lane].queue, entry.id);
            errors++;
          end else if (latency != entry.expected) begin
            if (errors < 8)
              $display("FAIL pool_latency/%0s: lane %0d bank %0d, %0d cycles from P0 to P5, %0d expected",
                       test_name, lane, entry.bank, latency, entry.expected);
            errors++;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  int failures = 0;

  task automatic start(string name);
    test_name = name;
    reads     = 0;
    errors    = 0;
    for (int lane = 0; lane < 2; lane++)
      for (int bank = 0; bank < 16; bank++)
        latency_seen[lane][bank] = -1;
  endtask

  task automatic finish(int expected_reads);
    repeat (16) @(posedge clk);
    for (int lane = 0; lane < 2; lane++) begin
      if (pending[lane].size() != 0 || flight[lane].size() != 0) begin
        $display("FAIL pool_latency/%0s: lane %0d has %0d reads pending and %0d without output",
                 test_name, lane, pending[lane].size(), flight[lane].size());
        errors++;
        pending[lane].delete();
        flight[lane].delete();
      end
    end
    if (reads != expected_reads) begin
      $display("FAIL pool_latency/%0s: %0d outputs, %0d reads", test_name, reads, expected_reads);
      errors++;
    end
    for (int lane = 0; lane < 2; lane++) begin
      string line;
      line = "";
      for (int bank = 0; bank < 16; bank++) line = {line, $sformatf(" %0d", latency_seen[lane][bank])};
      $display("pool_latency/%0s lane %0d, cycles by bank 0 to 15:%0s", test_name, lane, line);
    end
    if (errors == 0) begin
      $display("PASS pool_latency/%0s: %0d reads", test_name, reads);
    end else begin
      $display("FAIL pool_latency/%0s: %0d errors in %0d reads", test_name, errors, reads);
      failures++;
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    #0.1 reset = 1'b0;

    // Every bank gets ROWS known words
    for (int index = 0; index < ROWS; index++) begin
      @(posedge clk);
      #0.1;
      fill_write = '1;
      for (int bank = 0; bank < 16; bank++) begin
        fill_row[bank]  = row_of(index);
        fill_data[bank] = word_of(bank, row_of(index));
      end
      @(negedge clk);
      if (fill_accepted != 16'hFFFF) begin
        $display("FAIL pool_latency/fill: accepted %h with no lane read", fill_accepted);
        failures++;
      end
    end
    @(posedge clk);
    #0.1 fill_write = '0;
    repeat (2) @(posedge clk);

    // One read at a time
    start("alone");
    for (int lane = 0; lane < 2; lane++) begin
      for (int bank = 0; bank < 16; bank++) begin
        add_read(lane, bank, bank % ROWS, cycle + 1);
        repeat (8) @(posedge clk);
      end
    end
    finish(32);

    // Both lanes at once on different banks
    start("pairs");
    for (int bank = 0; bank < 16; bank++) begin
      add_read(0, bank, bank % ROWS, cycle + 1);
      add_read(1, (bank + 5) % 16, (bank + 3) % ROWS, cycle + 1);
      repeat (8) @(posedge clk);
    end
    finish(32);

    // Back-to-back streams over every bank, never meeting
    start("streams");
    begin
      int first;
      first = cycle + 1;
      for (int step = 0; step < 16; step++) begin
        add_read(0, step, step % ROWS, first + step);
        add_read(1, (step + 8) % 16, (step + 1) % ROWS, first + step);
      end
    end
    repeat (24) @(posedge clk);
    finish(32);

    // Both lanes on one bank, each with a second read in another group. The
    // lane holding priority keeps 5 cycles, the other steps around and runs
    // one cycle behind. Each bank is tried at both priority phases.
    start("conflict");
    for (int bank = 0; bank < 16; bank++) begin
      for (int phase = 0; phase < 2; phase++) begin
        add_read(0, bank, 0, cycle + 1);
        add_read(1, bank, 1, cycle + 1);
        add_read(0, (bank + 4) % 16, 2, cycle + 2);
        add_read(1, (bank + 8) % 16, 3, cycle + 2);
        repeat (9 + phase) @(posedge clk);
      end
    end
    finish(128);

    $display("pool_latency: %0d failures", failures);
    $finish;
  end

endmodule
