// ============================================================================
// axi_read_slave.sv : host memory behind an AXI4 read port
// ============================================================================

`timescale 1ns/1ps

module axi_read_slave
  import tdf_tb_pkg::*;
(
  input  logic         clk,

  input  logic         arvalid,
  output logic         arready,
  input  logic [63:0]  araddr,
  input  logic [5:0]   arid,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,

  output logic         rvalid,
  input  logic         rready,
  output logic [511:0] rdata,
  output logic [5:0]   rid,
  output logic [1:0]   rresp,
  output logic         rlast
);

  localparam int     IDS  = 64;
  localparam longint HELD = 64'h7FFF_FFFF_FFFF;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  // Latency is counted from the AR transfer to the last beat of the read.
  // An error beat of -1 is drawn at random and -2 is the last beat.
  int          round_trip      = 40;
  int          jitter          = 8;
  int          ready_percent   = 100;
  int          switch_percent  = 50;
  int          error_per_mille = 0;
  int          error_queue     = -1;
  int          error_count     = 0;
  int          error_beat      = -1;
  int          hold_queue      = -1;
  int          hold_count      = 0;
  longint      hold_until      = 0;

  // The next hold_reads[q] reads of queue q wait until release_held(q)
  int          hold_reads [QUEUES];

  // ---------------------------------------------------------------------------
  // Reads held by the slave
  // ---------------------------------------------------------------------------

  bit          busy       [IDS];
  longint      issued     [IDS];
  longint      due        [IDS];
  longint      deadline   [IDS];
  bit          held       [IDS];
  int          beats      [IDS];
  int          sent       [IDS];
  int          owner      [IDS];
  bit          failed     [IDS];
  bit          ordered    [IDS];
  logic [511:0] payload   [IDS][4];
  logic [1:0]  response   [IDS][4];

  int          in_flight    = 0;
  int          most_in_flight = 0;
  longint      reads        = 0;
  longint      stale_beats  = 0;
  longint      error_reads  = 0;
  longint      worst_latency = 0;
  int          current      = -1;
  int          errors_sent  = 0;

  // The channel process draws from stream, and retime_pending, which the
  // test's process calls, from retime_stream
  random_stream stream        = new(1, 3);
  random_stream retime_stream = new(1, 4);

  logic        ar_seen_valid;
  logic [63:0] ar_seen_addr;
  logic [5:0]  ar_seen_id;
  logic [7:0]  ar_seen_len;

  // Reads that the error bit of a failed queue waits for, and the AR taken
  // at the last edge, which is checked against the status port at the
  // falling edge
  int          order_left [QUEUES];
  longint      valid_from   = 0;
  bit          valid_before = 1'b0;
  bit          taken_valid  = 1'b0;
  int          taken_queue  = -1;
  logic [5:0]  taken_id     = '0;
  longint      taken_cycle  = 0;
  longint      taken_from   = 0;

  initial begin
    arready = 1'b0;
    rvalid  = 1'b0;
    rdata   = '0;
    rid     = '0;
    rresp   = '0;
    rlast   = 1'b0;
    ar_seen_valid = 1'b0;
    ar_seen_addr  = '0;
    ar_seen_id    = '0;
    ar_seen_len   = '0;
    for (int queue = 0; queue < QUEUES; queue++) begin
      order_left[queue] = 0;
      hold_reads[queue] = 0;
    end
    for (int id = 0; id < IDS; id++) begin
      busy[id]   = 1'b0;
      issued[id] = 0;
      due[id]    = 0;
      deadline[id] = 0;
      held[id]   = 1'b0;
      beats[id]  = 0;
      sent[id]   = 0;
      owner[id]  = -1;
      failed[id] = 1'b0;
      ordered[id] = 1'b0;
      for (int beat = 0; beat < 4; beat++) begin
        payload[id][beat]  = '0;
        response[id][beat] = 2'b00;
      end
    end
  end

  function automatic int chance(input int percent);
    return (int'(stream.draw() % 100) < percent) ? 1 : 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Address checks
  // ---------------------------------------------------------------------------

  function automatic void check_address(input logic [63:0] address, input logic [5:0] id, input logic [7:0] length,
                                        input logic [2:0] size, input logic [1:0] burst);
    int          queue;
    int          count;
    int          slot;
    logic [15:0] index;
    bit          live;

    if (length > 8'd3) begin
      fail($sformatf("AR id %0d: ARLEN %0d is over 3", id, length));
    end
    if (size != 3'b110) begin
      fail($sformatf("AR id %0d: ARSIZE %0d, expected 6 (64 bytes)", id, size));
    end
    if (burst != 2'b01) begin
      fail($sformatf("AR id %0d: ARBURST %0d, expected INCR", id, burst));
    end
    if (address[5:0] != 6'd0) begin
      fail($sformatf("AR id %0d: address %h is not 64-byte aligned", id, address));
    end
    if (int'(id) >= reads_limit) begin
      fail($sformatf("AR id %0d: beyond the %0d reads in flight", id, reads_limit));
    end
    if (busy[id]) begin
      fail($sformatf("AR id %0d: the ID is still in flight since cycle %0d", id, issued[id]));
    end
    if ((core_in_reset && cycle > core_fall + 4) || (!core_in_reset && (cycle < core_rise + longint'(drain_cycles) ||
                                                                         cycle < core_rise + INIT_CYCLES))) begin
      fail($sformatf("AR id %0d at %h during reset or the drain time (reset ended at cycle %0d)", id, address, core_rise));
    end

    count = int'(length) + 1;
    queue = queue_of(address);
    if (queue < 0) begin
      fail($sformatf("AR id %0d: address %h is in no ring", id, address));
      return;
    end
    if (address + 64'(count) * 64'd64 > ring_base[queue] + 64'(ring_size(queue)) * 64'd16) begin
      fail($sformatf("AR id %0d queue %0d: %0d beats from %h run past the ring end", id, queue, count, address));
    end
    if ({52'h0, address[11:0]} + 64'(count) * 64'd64 > 64'd4096) begin
      fail($sformatf("AR id %0d queue %0d: %0d beats from %h cross a 4 KB boundary", id, queue, count, address));
    end
    if (!ring_live[queue] && cycle > stopped_at[queue] + 16) begin
      fail($sformatf("AR id %0d: read of queue %0d after its disable completed", id, queue));
    end

    // Every beat must hold an index between the delivered and posted ones
    for (int beat = 0; beat < count; beat++) begin
      live = 1'b0;
      for (int place = 0; place < 4; place++) begin
        slot  = int'((address + 64'(beat) * 64'd64 - ring_base[queue]) >> 4) + place;
        index = slot_index(queue, slot % ring_size(queue));
        if (between(index, delivered[queue], posted[queue])) begin
          live = 1'b1;
        end
      end
      if (!live) begin
        fail($sformatf("AR id %0d queue %0d: beat %0d at %h holds no posted, unsent descriptor (sent %0d, producer %0d)",
                       id, queue, beat, address + 64'(beat) * 64'd64, delivered[queue], posted[queue]));
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Accept a read
  // ---------------------------------------------------------------------------

  function automatic void accept(input logic [63:0] address, input logic [5:0] id, input logic [7:0] length);
    int          queue;
    int          count;
    int          slot;
    int          place_queue;
    logic [15:0] index;
    logic [63:0] place_address;
    bit          inject;
    int          failure;
    int          bad_beat;

    count = (int'(length) > 3) ? 4 : int'(length) + 1;
    queue = queue_of(address);
    if (queue >= 0) begin
      trace(queue, $sformatf("read id %0d of %0d beats at %h", id, count, address));
      reads_of[queue]++;
    end
    reads++;
    in_flight++;
    if (in_flight > most_in_flight) begin
      most_in_flight = in_flight;
    end

    busy[id]   = 1'b1;
    issued[id] = cycle;
    beats[id]  = count;
    sent[id]   = 0;
    owner[id]  = queue;
    failed[id] = 1'b0;
    // Beats become due early enough for the last one to meet the deadline
    // when reads are interleaved.
    deadline[id] = cycle + longint'(round_trip);
    due[id]      = deadline[id] - longint'(3 * count) - longint'(stream.draw() % (jitter + 1));
    held[id]     = 1'b0;
    if (queue >= 0 && queue == hold_queue && hold_count != 0 && hold_until > due[id]) begin
      due[id]      = hold_until;
      deadline[id] = hold_until + longint'(3 * count);
      held[id]     = 1'b1;
      if (hold_count > 0) begin
        hold_count--;
      end
    end else if (queue >= 0 && hold_reads[queue] > 0) begin
      due[id]      = HELD;
      deadline[id] = HELD;
      held[id]     = 1'b1;
      hold_reads[queue]--;
    end

    // Contents as the host ring holds them now
    for (int beat = 0; beat < count; beat++) begin
      response[id][beat] = (chance(12) != 0) ? 2'b01 : 2'b00;
      for (int place = 0; place < 4; place++) begin
        place_address = address + 64'(beat) * 64'd64 + 64'(place) * 64'd16;
        place_queue   = queue_of(place_address);
        if (place_queue >= 0) begin
          slot  = int'((place_address - ring_base[place_queue]) >> 4);
          index = slot_index(place_queue, slot);
          payload[id][beat][128*place +: 128] = descriptor(place_queue, index);
        end else begin
          payload[id][beat][128*place +: 128] = {32'hDEAD_0000 | 32'(place), place_address, 32'hBAD0_BAD0};
        end
      end
    end

    // Error injection, drawn for every read
    inject  = 1'b0;
    failure = int'(stream.draw() % 1000);
    if (queue >= 0 && queue == error_queue && error_count > 0) begin
      inject = 1'b1;
      error_count--;
    end else if (queue >= 0 && ring_live[queue] && !expect_error[queue] && failure < error_per_mille) begin
      inject = 1'b1;
    end
    if (inject) begin
      if (error_beat == -2) begin
        bad_beat = count - 1;
      end else if (error_beat >= 0 && error_beat < count) begin
        bad_beat = error_beat;
      end else begin
        bad_beat = int'(stream.draw() % count);
      end
      response[id][bad_beat] = (errors_sent % 2 == 0) ? 2'b10 : 2'b11;
      errors_sent++;
      error_reads++;
      failed[id] = 1'b1;
      expect_error[queue] = 1'b1;

      // The error bit follows the last beats of this read and of every
      // earlier read of the queue
      for (int other = 0; other < IDS; other++) begin
        if (busy[other] && owner[other] == queue && !ordered[other]) begin
          ordered[other] = 1'b1;
          order_left[queue]++;
        end
      end

      // The first window may start with slots of an older read, which can
      // still be sent until the error bit is set, so only later windows are
      // marked.
      for (int beat = 1; beat < count; beat++) begin
        for (int place = 0; place < 4; place++) begin
          slot  = int'((address + 64'(beat) * 64'd64 - ring_base[queue]) >> 4) + place;
          index = slot_index(queue, slot % ring_size(queue));
          if (between(index, delivered[queue], posted[queue])) begin
            poisoned[queue][index % WINDOW] = 1'b1;
          end
        end
      end
    end
  endfunction

  // Earliest deadline among the due reads. The current read keeps the bus
  // unless a switch is drawn, and a switch goes to a random due read.
  function automatic int choose();
    int     best;
    int     start;
    int     id;
    bit     stay;
    bit     wander;
    stay   = (chance(switch_percent) == 0);
    wander = (chance(switch_percent) != 0);
    start  = int'(stream.draw() % IDS);
    if (current >= 0 && busy[current] && sent[current] < beats[current] && stay) begin
      return current;
    end
    best   = -1;
    for (int step = 0; step < IDS; step++) begin
      id = (start + step) % IDS;
      if (busy[id] && sent[id] < beats[id] && due[id] <= cycle) begin
        if (wander && id != current) begin
          return id;
        end
        if (best < 0 || deadline[id] < deadline[best]) begin
          best = id;
        end
      end
    end
    return best;
  endfunction

  // ---------------------------------------------------------------------------
  // Channel logic
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    int next;
    int ready_draw;

    // AR payload stays put until the transfer
    if (ar_seen_valid && !core_in_reset && cycle > core_fall + 4 &&
        (!arvalid || araddr != ar_seen_addr || arid != ar_seen_id || arlen != ar_seen_len)) begin
      fail($sformatf("AR changed before its transfer: id %0d at %h became valid %0d id %0d at %h",
                     ar_seen_id, ar_seen_addr, arvalid, arid, araddr));
    end
    ar_seen_valid <= arvalid && !arready;
    ar_seen_addr  <= araddr;
    ar_seen_id    <= arid;
    ar_seen_len   <= arlen;

    if (arvalid && core_in_reset && cycle > core_fall + 4) begin
      fail("m_axi_arvalid high during reset");
    end

    // R transfer
    if (rvalid && rready) begin
      if (owner[rid] < 0) begin
        stale_beats++;
      end
      sent[rid]++;
      if (sent[rid] == beats[rid]) begin
        if (owner[rid] >= 0) begin
          trace(owner[rid], $sformatf("read id %0d done after %0d cycles%s", rid, cycle - issued[rid],
                                      failed[rid] ? " with an error" : ""));
        end
        busy[rid] = 1'b0;
        in_flight--;
        if (cycle - issued[rid] > worst_latency && !held[rid] && owner[rid] >= 0) begin
          worst_latency = cycle - issued[rid];
        end
        if (ordered[rid] && owner[rid] >= 0) begin
          order_left[owner[rid]]--;
          if (order_left[owner[rid]] == 0 && error_at[owner[rid]] == 0) begin
            error_at[owner[rid]] = cycle;
            trace(owner[rid], "last read before the error bit done");
          end
        end
        ordered[rid] = 1'b0;
      end
    end

    // AR transfer
    if (arvalid && !valid_before) begin
      valid_from = cycle;
    end
    valid_before = arvalid;
    taken_valid  = 1'b0;
    if (arvalid && arready) begin
      check_address(araddr, arid, arlen, arsize, arburst);
      taken_valid = !core_in_reset;
      taken_queue = queue_of(araddr);
      taken_id    = arid;
      taken_cycle = cycle;
      taken_from  = valid_from;
      accept(araddr, arid, arlen);
    end
    ready_draw = chance(ready_percent);
    arready <= !near_shift() && (ready_draw != 0) && outputs_defined();

    // Next beat
    if (!rvalid || rready) begin
      next = choose();
      current = next;
      if (next >= 0) begin
        rvalid <= 1'b1;
        rid    <= 6'(next);
        rdata  <= payload[next][sent[next]];
        rresp  <= response[next][sent[next]];
        rlast  <= (sent[next] == beats[next] - 1);
        // The beat is counted as sent only at its transfer
      end else begin
        rvalid <= 1'b0;
      end
    end
  end

  // Once the error's status event is at the port, only the two ARs that were
  // waiting at the AR port then may still be transferred
  always @(negedge clk) begin
    if (taken_valid && taken_queue >= 0 && expect_error[taken_queue] && error_event_at[taken_queue] != 0
        && taken_cycle >= error_event_at[taken_queue]) begin
      reads_after_error[taken_queue]++;
      if (taken_from > error_event_at[taken_queue]) begin
        fail($sformatf("AR id %0d at cycle %0d: read of queue %0d issued after its error event at cycle %0d",
                       taken_id, taken_cycle, taken_queue, error_event_at[taken_queue]));
      end else if (reads_after_error[taken_queue] > 2) begin
        fail($sformatf("AR id %0d at cycle %0d: read %0d of queue %0d after its error event at cycle %0d",
                       taken_id, taken_cycle, reads_after_error[taken_queue], taken_queue, error_event_at[taken_queue]));
      end
    end
    taken_valid = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Control from the test
  // ---------------------------------------------------------------------------

  // Reads caught by a core reset come back spread over a window, so that
  // the engine sees them as stale beats during its drain time.
  task automatic retime_pending(input longint first, input int spread);
    for (int id = 0; id < IDS; id++) begin
      if (busy[id]) begin
        due[id]      = first + longint'(retime_stream.draw() % (spread + 1));
        deadline[id] = due[id];
        if (ordered[id] && owner[id] >= 0) begin
          order_left[owner[id]]--;
        end
        ordered[id]  = 1'b0;
        owner[id]    = -1;
        failed[id] = 1'b0;
      end
    end
  endtask

  // Held reads of a queue return from now on, each at its own beat rate
  function automatic void release_held(input int queue);
    hold_reads[queue] = 0;
    for (int id = 0; id < IDS; id++) begin
      if (busy[id] && held[id] && owner[id] == queue && due[id] == HELD) begin
        due[id]      = cycle;
        deadline[id] = cycle + longint'(3 * beats[id]);
      end
    end
  endfunction

  // The oldest held read of a queue returns from cycle from on. Gives its
  // ID, or -1 when the queue has no held read left.
  function automatic int release_oldest_held(input int queue, input longint from);
    int oldest;
    oldest = -1;
    for (int id = 0; id < IDS; id++) begin
      if (busy[id] && held[id] && owner[id] == queue && due[id] == HELD && (oldest < 0 || issued[id] < issued[oldest])) begin
        oldest = id;
      end
    end
    if (oldest >= 0) begin
      due[oldest]      = from;
      deadline[oldest] = from + longint'(3 * beats[oldest]);
    end
    return oldest;
  endfunction

  function automatic int pending_reads();
    return in_flight;
  endfunction

  // Reads of a queue whose last beat has not yet arrived
  function automatic int queue_reads(input int queue);
    int total;
    total = 0;
    for (int id = 0; id < IDS; id++) begin
      if (busy[id] && owner[id] == queue) begin
        total++;
      end
    end
    return total;
  endfunction

  function automatic int held_reads(input int queue);
    int total;
    total = 0;
    for (int id = 0; id < IDS; id++) begin
      if (busy[id] && held[id] && owner[id] == queue) begin
        total++;
      end
    end
    return total;
  endfunction

endmodule
