// ============================================================================
// ring_master.sv : register ring master and packet monitor
// ============================================================================

`timescale 1ns/1ps

module ring_master
  import tdf_tb_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data
);

  localparam int KEPT    = 256;
  localparam int TIMEOUT = 2000;

  // ---------------------------------------------------------------------------
  // Packets seen on the output
  // ---------------------------------------------------------------------------

  logic [15:0] seen_word  [KEPT][3];
  longint      seen_cycle [KEPT];
  longint      seen_clk   [KEPT];
  int          seen_count = 0;
  int          part       = 0;
  logic [15:0] partial    [3];
  longint      ring_cycle = 0;
  longint      reset_fall = 0;
  longint      reset_rise = 0;
  bit          in_reset   = 1'b1;
  logic [15:0] train_word0 [8];
  logic [15:0] train_word1 [8];
  logic [15:0] train_word2 [8];
  logic [7:0]  tag        = 8'h00;
  longint      accesses   = 0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    for (int place = 0; place < KEPT; place++) begin
      seen_cycle[place] = 0;
      seen_clk[place]   = 0;
      for (int word = 0; word < 3; word++) begin
        seen_word[place][word] = '0;
      end
    end
    for (int word = 0; word < 3; word++) begin
      partial[word] = '0;
    end
    for (int packet = 0; packet < 8; packet++) begin
      train_word0[packet] = '0;
      train_word1[packet] = '0;
      train_word2[packet] = '0;
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (!ring_rst_n) begin
      if (!in_reset || scan_shift) begin
        reset_fall = ring_cycle;
      end
      in_reset = 1'b1;
    end else if (in_reset) begin
      in_reset   = 1'b0;
      reset_rise = ring_cycle;
    end

    if (in_reset || ring_cycle < reset_rise + 2) begin
      if (ring_out_valid && ring_cycle > reset_fall + 4 && in_reset) begin
        fail("ring_out_valid high during ring reset");
      end
      part = 0;
    end else if (ring_out_valid) begin
      partial[part] = ring_out_data;
      part++;
      if (part == 3) begin
        seen_word[seen_count % KEPT][0] = partial[0];
        seen_word[seen_count % KEPT][1] = partial[1];
        seen_word[seen_count % KEPT][2] = partial[2];
        seen_cycle[seen_count % KEPT]   = ring_cycle - 2;
        seen_clk[seen_count % KEPT]     = cycle;
        seen_count++;
        part = 0;
      end
    end else if (part != 0) begin
      fail($sformatf("ring: packet broken after %0d words (W0 %h)", part, partial[0]));
      part = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Sending
  // ---------------------------------------------------------------------------

  // Words go out on three consecutive cycles, and first is the cycle of W0.
  // They change on the falling edge. Verilator runs a nonblocking assignment
  // in a task called from an initial block as a blocking one, so a change on
  // the rising edge would race the node's input flops.
  task automatic send(input logic [15:0] word0, input logic [15:0] word1, input logic [15:0] word2, output longint first);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = word0;
    first = ring_cycle + 1;
    @(negedge ring_clk);
    ring_in_data  = word1;
    @(negedge ring_clk);
    ring_in_data  = word2;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    @(posedge ring_clk);
  endtask

  // Same, with W0 driven at once, so it is called between edges
  task automatic send_now(input logic [15:0] word0, input logic [15:0] word1, input logic [15:0] word2);
    ring_in_valid = 1'b1;
    ring_in_data  = word0;
    @(posedge ring_clk);
    @(negedge ring_clk);
    ring_in_data  = word1;
    @(negedge ring_clk);
    ring_in_data  = word2;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    @(posedge ring_clk);
  endtask

  // Packets sent back to back, taken from the train arrays
  task automatic send_train(input int count, output longint first);
    @(negedge ring_clk);
    first = ring_cycle + 1;
    for (int packet = 0; packet < count; packet++) begin
      ring_in_valid = 1'b1;
      ring_in_data  = train_word0[packet];
      @(negedge ring_clk);
      ring_in_data  = train_word1[packet];
      @(negedge ring_clk);
      ring_in_data  = train_word2[packet];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    @(posedge ring_clk);
  endtask

  // Index of the first packet from place on whose W0 matches, or -1
  task automatic wait_packet(input int place, input logic [15:0] word0, input logic [15:0] mask, input int limit,
                             output int found);
    int waited;
    found  = -1;
    waited = 0;
    while (found < 0 && waited <= limit) begin
      for (int look = place; look < seen_count; look++) begin
        if ((seen_word[look % KEPT][0] & mask) == (word0 & mask)) begin
          found = look;
          break;
        end
      end
      if (found < 0) begin
        @(posedge ring_clk);
        waited++;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // One access to this node
  // ---------------------------------------------------------------------------

  // Accesses are carried out one at a time by the server process below.
  // Callers only post the request and wait, because Verilator inlines a task
  // with timing at every call and the bench has hundreds of calls.
  bit          request_pending = 1'b0;
  logic [3:0]  request_command = '0;
  logic [15:0] request_address = '0;
  logic [15:0] request_data    = '0;
  logic [3:0]  result_answer   = '0;
  logic [15:0] result_value    = '0;
  longint      result_clk      = 0;

  initial begin
    int     place;
    int     found;
    longint first;
    forever begin
      wait (request_pending);
      tag   = (tag + 8'd1) & 8'h7F;
      place = seen_count;
      accesses++;
      send({request_command, 4'h0, tag}, request_address, request_data, first);
      wait_packet(place, {8'h80, tag}, 16'h80FF, TIMEOUT, found);
      if (found < 0) begin
        result_answer = 4'h0;
        result_value  = '0;
      end else begin
        result_answer = seen_word[found % KEPT][0][15:12];
        result_value  = seen_word[found % KEPT][2];
        result_clk    = seen_clk[found % KEPT];
        if (seen_word[found % KEPT][1] != request_address) begin
          fail($sformatf("ring: response to tag %0d carries address %h, request had %h", tag,
                         seen_word[found % KEPT][1], request_address));
        end
        if (seen_word[found % KEPT][0][11:8] != 4'h0) begin
          fail($sformatf("ring: response to tag %0d has hop count %0d", tag, seen_word[found % KEPT][0][11:8]));
        end
      end
      request_pending = 1'b0;
    end
  end

  // Returns the response command (0 for none) and its W2. Tags 0x80 and up
  // are left to packets that only pass through.
  task automatic access(input logic [3:0] command, input logic [15:0] address, input logic [15:0] data,
                        output logic [3:0] answer, output logic [15:0] value);
    wait (!request_pending);
    request_command = command;
    request_address = address;
    request_data    = data;
    request_pending = 1'b1;
    wait (!request_pending);
    answer = result_answer;
    value  = result_value;
  endtask

  // Reset-time state of the monitor
  function automatic void forget();
    part = 0;
  endfunction

endmodule
