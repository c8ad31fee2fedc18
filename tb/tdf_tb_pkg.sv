// ============================================================================
// tdf_tb_pkg.sv : host model state and scoreboard of the testbench
// ============================================================================

`timescale 1ns/1ps

package tdf_tb_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int QUEUES      = 1024;
  localparam int WINDOW      = 1024;
  localparam int SHOWN       = 40;
  localparam int INIT_CYCLES = 256;

  // Descriptors of a disabled or failed queue may still leave the lane FIFO
  // for this many lane-ready cycles after the bench learns of the event.
  localparam int LANE_GRACE  = 96;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [15:0] REG_ID           = 16'h0000;
  localparam logic [15:0] REG_VERSION      = 16'h0001;
  localparam logic [15:0] REG_PARAMS       = 16'h0002;
  localparam logic [15:0] REG_DRAIN_TIME   = 16'h0003;
  localparam logic [15:0] REG_STATUS       = 16'h0010;
  localparam logic [15:0] REG_FREE_BLOCKS  = 16'h0011;
  localparam logic [15:0] REG_READS_ACTIVE = 16'h0012;
  localparam logic [15:0] REG_LAST_ERROR   = 16'h0013;
  localparam logic [15:0] REG_QSEL         = 16'h0020;
  localparam logic [15:0] REG_COMMAND      = 16'h0021;
  localparam logic [15:0] REG_CFG_BASE0    = 16'h0028;
  localparam logic [15:0] REG_CFG_BASE1    = 16'h0029;
  localparam logic [15:0] REG_CFG_BASE2    = 16'h002A;
  localparam logic [15:0] REG_CFG_BASE3    = 16'h002B;
  localparam logic [15:0] REG_CFG_RING     = 16'h002C;
  localparam logic [15:0] REG_CFG_START    = 16'h002D;
  localparam logic [15:0] REG_RB_BASE0     = 16'h0030;
  localparam logic [15:0] REG_RB_BASE1     = 16'h0031;
  localparam logic [15:0] REG_RB_BASE2     = 16'h0032;
  localparam logic [15:0] REG_RB_BASE3     = 16'h0033;
  localparam logic [15:0] REG_RB_RING      = 16'h0034;
  localparam logic [15:0] REG_RB_PRODUCER  = 16'h0035;
  localparam logic [15:0] REG_RB_FETCH     = 16'h0036;
  localparam logic [15:0] REG_RB_VISIBLE   = 16'h0037;
  localparam logic [15:0] REG_RB_COUNT     = 16'h0038;
  localparam logic [15:0] REG_RB_HEAD      = 16'h0039;
  localparam logic [15:0] REG_RB_TAIL      = 16'h003A;

  localparam logic [15:0] ID_VALUE         = 16'h7DF1;
  localparam logic [15:0] VERSION_VALUE    = 16'h0100;
  localparam logic [15:0] DRAIN_DEFAULT    = 16'h0800;

  localparam logic [2:0]  CMD_CONFIG       = 3'd1;
  localparam logic [2:0]  CMD_READ         = 3'd2;
  localparam logic [2:0]  CMD_DISABLE      = 3'd3;
  localparam logic [2:0]  CMD_CLEAR_ERROR  = 3'd4;

  localparam logic [3:0]  RING_READ        = 4'h1;
  localparam logic [3:0]  RING_WRITE       = 4'h2;
  localparam logic [3:0]  RING_READ_RSP    = 4'h9;
  localparam logic [3:0]  RING_WRITE_RSP   = 4'hA;
  localparam logic [3:0]  RING_ERROR_RSP   = 4'hE;

  localparam logic [15:0] STATUS_BUSY      = 16'h0001;
  localparam logic [15:0] STATUS_RESET     = 16'h0002;
  localparam logic [15:0] STATUS_ADDRESS   = 16'h0003;
  localparam logic [15:0] STATUS_ACCESS    = 16'h0004;
  localparam logic [15:0] STATUS_REFUSED   = 16'h0005;

  localparam int CAUSE_RESPONSE = 1;
  localparam int CAUSE_PACKET   = 2;
  localparam int CAUSE_DOORBELL = 3;

  // Host rings sit in 1 MB windows above this address, one per queue
  localparam logic [63:0] HOST_REGION = 64'hA5C3_0000_0000_0000;

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  longint       cycle          = 0;
  int           errors         = 0;
  bit           core_in_reset  = 1'b1;
  bit           reset_acted    = 1'b0;
  longint       core_fall      = 0;
  longint       core_rise      = 0;
  int           drain_cycles   = 2048;
  bit           scan_shift     = 1'b0;
  longint       shift_end      = -100;
  int           trace_queue    = -1;
  int           reads_limit    = 64;

  // ---------------------------------------------------------------------------
  // Host queues
  // ---------------------------------------------------------------------------

  logic [63:0]  ring_base      [QUEUES];
  logic [3:0]   ring_log2      [QUEUES];
  logic [3:0]   ring_lowwater  [QUEUES];
  bit           ring_live      [QUEUES];
  bit           ring_used      [QUEUES];
  logic [3:0]   epoch          [QUEUES];
  logic [15:0]  start_index    [QUEUES];
  logic [15:0]  written        [QUEUES];
  logic [15:0]  posted         [QUEUES];
  logic [15:0]  delivered      [QUEUES];
  int           packets_posted [QUEUES];
  int           packets_done   [QUEUES];
  longint       stopped_at     [QUEUES];
  bit           expect_error   [QUEUES];
  longint       error_at       [QUEUES];
  longint       idle_since     [QUEUES];
  bit [WINDOW-1:0] eop_table   [QUEUES];
  bit [WINDOW-1:0] seen        [QUEUES];
  bit [WINDOW-1:0] poisoned    [QUEUES];

  // ---------------------------------------------------------------------------
  // Picks and lanes
  // ---------------------------------------------------------------------------

  int           picked         [QUEUES][2];
  int           started        [QUEUES][2];
  bit           lane_open      [2];
  logic [9:0]   lane_queue     [2];
  logic [15:0]  lane_next      [2];
  logic [15:0]  lane_last      [2][QUEUES];
  bit           lane_has_last  [2][QUEUES];
  longint       lane_count     [2];
  longint       lane_ready_total [2];
  longint       stop_mark      [QUEUES][2];

  // Values that each descriptor bit has taken, per lane and ring slot
  logic [127:0] bits_high      [2][4];
  logic [127:0] bits_low       [2][4];

  // ---------------------------------------------------------------------------
  // Queue status
  // ---------------------------------------------------------------------------

  bit           status_seen    [QUEUES];
  bit           status_work    [QUEUES];
  bit           status_packet  [QUEUES];
  longint       status_time    [QUEUES];
  int           status_count   [QUEUES];
  longint       status_events  = 0;
  int           status_last    = 0;
  bit           hint_checked   = 1'b0;

  // ---------------------------------------------------------------------------
  // Host reads
  // ---------------------------------------------------------------------------

  int           reads_of       [QUEUES];

  // ---------------------------------------------------------------------------
  // Error order
  // ---------------------------------------------------------------------------

  // error_at is the cycle from which the error bit may be set, error_event_at
  // the first cycle of the error's work-0 event at the status port
  longint       error_event_at  [QUEUES];
  bit           error_shown     [QUEUES];
  int           reads_after_error [QUEUES];

  // ---------------------------------------------------------------------------
  // Stops by DISABLE or error
  // ---------------------------------------------------------------------------

  // From the transfer of a stop's status event on, a pick of the queue may
  // start no packet unless it continues a service of the queue that ran on
  // its port then. A DISABLE's event is taken as the first work-0 event from
  // the request on, and a work-1 event before the write response shows that
  // an earlier one was an end of service that found the queue empty.
  longint       disable_sent_at [QUEUES];
  bit           disable_answered [QUEUES];
  longint       response_at     [QUEUES];
  bit           stop_armed      [QUEUES];
  bit           stop_by_error   [QUEUES];
  longint       stop_taken_at   [QUEUES];
  int           picked_at_stop  [QUEUES][2];
  bit           stop_merge      [QUEUES][2];
  string        stop_excess     [QUEUES];
  int           port_last_queue [2] = '{-1, -1};
  int           stop_exempt     = 0;
  int           stops_armed     = 0;

  // Descriptors sent per lane after a DISABLE's write response, with the
  // cycles of the last sixteen sent to count those that came before the
  // bench saw the response
  localparam int DISABLE_TAIL = 9;
  localparam int RECENT       = 16;

  int           after_response  [QUEUES][2];
  longint       recent_sent     [QUEUES][2][RECENT];
  int           recent_place    [QUEUES][2];
  int           most_after_response = 0;
  int           disables_answered   = 0;

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------

  // Outputs are undefined in scan shift and until the reset that follows
  // it has acted
  function automatic bit near_shift();
    return scan_shift || cycle < shift_end + 8;
  endfunction

  // Outputs are also undefined from power-up until the first core reset has
  // acted, which a netlist started from random flop values shows
  function automatic bit outputs_defined();
    return reset_acted && !near_shift();
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors <= SHOWN) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // A trace queue of 1024 follows every queue
  function automatic void trace(input int queue, input string text);
    if (queue == trace_queue || trace_queue == QUEUES) begin
      $display("TRACE cycle %0d queue %0d: %s", cycle, queue, text);
    end
  endfunction

  // Ends a run that cannot go on
  function automatic void abort(input string text);
    fail(text);
    $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  function automatic void note(input string text);
    $display("NOTE  cycle %0d: %s", cycle, text);
  endfunction

  // ---------------------------------------------------------------------------
  // Random streams
  // ---------------------------------------------------------------------------

  // Every process that draws keeps its own stream. Verilator serves $urandom
  // from one generator for all processes, so draws made at one edge would
  // depend on the order in which it runs them, which changes from build to
  // build. Draws are also kept out of && and || operands, which Verilator
  // may evaluate in full. The state is a class member because Verilator
  // 5.046 turns a module variable that only an inout argument updates into
  // a local, which restarts the stream at every edge.
  class random_stream;
    longint unsigned state;

    function new(input int seed, input int number);
      reseed(seed, number);
    endfunction

    function void reseed(input int seed, input int number);
      state = {32'(seed), 32'(number)};
      void'(draw());
    endfunction

    function int unsigned draw();
      longint unsigned mixed;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      mixed = state;
      mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
      mixed = mixed ^ (mixed >> 31);
      return mixed[63:32];
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Descriptor contents
  // ---------------------------------------------------------------------------

  function automatic logic [31:0] scramble(input int queue, input logic [15:0] index, input logic [3:0] generation);
    logic [31:0] value;
    value = (queue * 32'h9E37_79B1) ^ ({16'h0, index} * 32'h85EB_CA6B) ^ ({28'h0, generation} * 32'hC2B2_AE35);
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 12);
    return value;
  endfunction

  // Pad over the identity bytes, drawn from the hash bits in bytes 0-2
  function automatic logic [39:0] identity_pad(input logic [23:0] low);
    logic [31:0] first;
    logic [31:0] second;
    first  = scramble(int'(low), 16'hC3A5, 4'h7);
    second = scramble(int'(low), 16'h3C5A, 4'hB);
    return {second[7:0], first};
  endfunction

  // Bytes 3-7 carry a marker, the generation, the queue and the index so
  // that a descriptor can be traced back to its slot. They are masked with a
  // pad drawn from bytes 0-2, because a fixed marker would never show a pool
  // bit that sticks at its value.
  function automatic logic [127:0] descriptor(input int queue, input logic [15:0] index);
    logic [31:0]  hash;
    logic [39:0]  identity;
    logic [127:0] value;
    logic [9:0]   queue_bits;
    queue_bits = queue[9:0];
    hash = scramble(queue, index, epoch[queue]);
    identity      = {8'hB5, epoch[queue], 2'b00, queue_bits, index};
    value[23:0]   = hash[23:0];
    value[63:24]  = identity ^ identity_pad(hash[23:0]);
    value[95:64]  = {hash[7:0], hash[31:8]} ^ 32'h0F1E_2D3C;
    value[127:97] = hash[30:0] ^ {index, 15'h1357};
    value[96]     = eop_table[queue][index % WINDOW];
    return value;
  endfunction

  // Marker [39:32], generation [31:28], zero [27:26], queue [25:16] and
  // index [15:0] of a descriptor as sent
  function automatic logic [39:0] identity_of(input logic [127:0] desc);
    return desc[63:24] ^ identity_pad(desc[23:0]);
  endfunction

  function automatic logic [15:0] index_of(input logic [127:0] desc);
    logic [39:0] identity;
    identity = identity_of(desc);
    return identity[15:0];
  endfunction

  // Lane-ready cycles since a queue was stopped
  function automatic longint since_stop(input int queue, input int lane);
    return lane_ready_total[lane] - stop_mark[queue][lane];
  endfunction

  function automatic void mark_stop(input int queue);
    stop_mark[queue][0] = lane_ready_total[0];
    stop_mark[queue][1] = lane_ready_total[1];
  endfunction

  function automatic int ring_size(input int queue);
    return 1 << ring_log2[queue];
  endfunction

  function automatic logic [63:0] base_of(input int queue);
    logic [63:0] offset;
    offset = 64'((queue * 7) % 64) << 12;
    return HOST_REGION | (64'(queue) << 20) | offset;
  endfunction

  // Index held by a ring slot, given what the host has written so far
  function automatic logic [15:0] slot_index(input int queue, input int slot);
    logic [15:0] size;
    logic [15:0] behind;
    size   = 16'(ring_size(queue));
    behind = (16'(slot) - written[queue]) & (size - 16'd1);
    return written[queue] - size + behind;
  endfunction

  // Queue whose ring holds an address, or -1
  function automatic int queue_of(input logic [63:0] address);
    int queue;
    queue = int'(address[29:20]);
    if ((address & 64'hFFFF_FFFF_C000_0000) != HOST_REGION) begin
      return -1;
    end
    if (!ring_used[queue]) begin
      return -1;
    end
    if (address < ring_base[queue] || address >= ring_base[queue] + 64'(ring_size(queue)) * 64'd16) begin
      return -1;
    end
    return queue;
  endfunction

  // Whether index lies in [low, high) on the 16-bit circle
  function automatic bit between(input logic [15:0] index, input logic [15:0] low, input logic [15:0] high);
    return 16'(index - low) < 16'(high - low);
  endfunction

  // ---------------------------------------------------------------------------
  // Host queue set-up
  // ---------------------------------------------------------------------------

  function automatic void host_configure(input int queue, input int log2size, input int lowwater, input logic [15:0] start);
    trace(queue, $sformatf("configured, ring of %0d, low-water mark %0d, start %0d", 1 << log2size, lowwater, start));
    ring_base[queue]     = base_of(queue);
    ring_log2[queue]     = 4'(log2size);
    ring_lowwater[queue] = 4'(lowwater);
    ring_live[queue]     = 1'b1;
    ring_used[queue]     = 1'b1;
    epoch[queue]         = epoch[queue] + 4'd1;
    start_index[queue]   = start;
    written[queue]       = start;
    posted[queue]        = start;
    delivered[queue]     = start;
    packets_posted[queue] = 0;
    packets_done[queue]  = 0;
    expect_error[queue]  = 1'b0;
    error_at[queue]      = 0;
    error_event_at[queue] = 0;
    error_shown[queue]   = 1'b0;
    reads_after_error[queue] = 0;
    idle_since[queue]    = cycle;
    seen[queue]          = '0;
    poisoned[queue]      = '0;
    for (int lane = 0; lane < 2; lane++) begin
      picked[queue][lane]  = 0;
      started[queue][lane] = 0;
      lane_has_last[lane][queue] = 1'b0;
    end
    stop_clear(queue);
  endfunction

  function automatic void host_forget_all();
    for (int queue = 0; queue < QUEUES; queue++) begin
      ring_live[queue]   = 1'b0;
      ring_used[queue]   = 1'b0;
      status_seen[queue] = 1'b0;
      status_work[queue] = 1'b0;
    end
    lane_open[0] = 1'b0;
    lane_open[1] = 1'b0;
  endfunction

  function automatic void host_clear();
    for (int queue = 0; queue < QUEUES; queue++) begin
      ring_base[queue]      = '0;
      ring_log2[queue]      = 4'd4;
      ring_lowwater[queue]  = '0;
      ring_live[queue]      = 1'b0;
      ring_used[queue]      = 1'b0;
      epoch[queue]          = '0;
      start_index[queue]    = '0;
      written[queue]        = '0;
      posted[queue]         = '0;
      delivered[queue]      = '0;
      packets_posted[queue] = 0;
      packets_done[queue]   = 0;
      stopped_at[queue]     = 0;
      expect_error[queue]   = 1'b0;
      error_at[queue]       = 0;
      error_event_at[queue] = 0;
      error_shown[queue]    = 1'b0;
      reads_after_error[queue] = 0;
      idle_since[queue]     = 0;
      eop_table[queue]      = '0;
      seen[queue]           = '0;
      poisoned[queue]       = '0;
      status_seen[queue]    = 1'b0;
      status_work[queue]    = 1'b0;
      status_packet[queue]  = 1'b0;
      status_time[queue]    = 0;
      status_count[queue]   = 0;
      reads_of[queue]       = 0;
      stop_clear(queue);
      for (int lane = 0; lane < 2; lane++) begin
        recent_place[queue][lane]  = 0;
        picked[queue][lane]        = 0;
        started[queue][lane]       = 0;
        lane_last[lane][queue]     = '0;
        lane_has_last[lane][queue] = 1'b0;
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      for (int slot = 0; slot < 4; slot++) begin
        bits_high[lane][slot] = '0;
        bits_low[lane][slot]  = '0;
      end
      lane_open[lane]  = 1'b0;
      lane_queue[lane] = '0;
      lane_next[lane]  = '0;
      lane_count[lane] = 0;
      lane_ready_total[lane] = 0;
      port_last_queue[lane]  = -1;
      for (int queue = 0; queue < QUEUES; queue++) begin
        stop_mark[queue][lane] = 0;
      end
    end
  endfunction

  // Host writes descriptors of one packet into its ring
  function automatic void host_write_packet(input int queue, input int length);
    for (int slot = 0; slot < length; slot++) begin
      eop_table[queue][written[queue] % WINDOW] = (slot == length - 1);
      written[queue] = written[queue] + 16'd1;
    end
  endfunction

  // Free room in the ring. The engine may count a pick's release after its
  // descriptors reach the lane, so the host keeps one pick (64 descriptors,
  // or half a small ring) in hand to avoid a doorbell past consumed + size.
  function automatic int host_room(input int queue);
    int margin;
    int used;
    int limit;
    margin = (ring_size(queue) >= 128) ? 64 : ring_size(queue) / 2;
    limit  = ring_size(queue) - margin;
    if (limit > WINDOW - 64) begin
      limit = WINDOW - 64;
    end
    used   = int'(16'(written[queue] - delivered[queue]));
    return limit - used;
  endfunction

  // Doorbell accepted at the port
  function automatic void doorbell_taken(input int queue, input logic [15:0] producer, input bit backward);
    logic [15:0] index;
    trace(queue, $sformatf("doorbell %0d%s", producer, backward ? " (expected to fail)" : ""));
    if (backward || !ring_live[queue]) begin
      return;
    end
    index = posted[queue];
    while (index != producer) begin
      if (eop_table[queue][index % WINDOW]) begin
        packets_posted[queue]++;
      end
      index = index + 16'd1;
    end
    posted[queue] = producer;
  endfunction

  // ---------------------------------------------------------------------------
  // Lane scoreboard
  // ---------------------------------------------------------------------------

  function automatic void lane_take(input int lane, input logic [9:0] queue_port, input logic [127:0] desc,
                                    input logic sop, input logic eop);
    int          queue;
    int          owner;
    logic [15:0] index;
    logic [39:0] identity;
    logic [127:0] expected;
    bit          fresh;

    queue    = int'(queue_port);
    identity = identity_of(desc);
    owner    = int'(identity[25:16]);
    index    = identity[15:0];
    lane_count[lane]++;
    bits_high[lane][index % 4] |= desc;
    bits_low[lane][index % 4]  |= ~desc;

    // Identity
    if (identity[39:32] != 8'hB5 || identity[27:26] != 2'b00) begin
      fail($sformatf("lane%0d queue %0d: descriptor %h was never written by the host", lane, queue, desc));
      lane_open[lane] = !eop;
      return;
    end
    if (owner != queue) begin
      fail($sformatf("lane%0d: descriptor of queue %0d index %0d sent as queue %0d", lane, owner, index, queue));
      lane_open[lane] = !eop;
      return;
    end
    if (!ring_used[queue]) begin
      fail($sformatf("lane%0d: descriptor from unconfigured queue %0d", lane, queue));
      lane_open[lane] = !eop;
      return;
    end
    expected = descriptor(queue, index);
    if (identity[31:28] != epoch[queue]) begin
      fail($sformatf("lane%0d queue %0d index %0d: stale descriptor of generation %0d, queue is at %0d",
                     lane, queue, index, identity[31:28], epoch[queue]));
    end else if (desc != expected) begin
      fail($sformatf("lane%0d queue %0d index %0d: descriptor %h, host wrote %h", lane, queue, index, desc, expected));
    end

    // Position in the queue
    fresh = between(index, delivered[queue], posted[queue]);
    if (!fresh) begin
      fail($sformatf("lane%0d queue %0d: index %0d is outside the posted window [%0d, %0d)",
                     lane, queue, index, delivered[queue], posted[queue]));
    end else if (seen[queue][index % WINDOW]) begin
      fail($sformatf("lane%0d queue %0d: index %0d sent twice", lane, queue, index));
    end
    if (poisoned[queue][index % WINDOW]) begin
      fail($sformatf("lane%0d queue %0d: index %0d came from a read with an error response", lane, queue, index));
    end
    if (!ring_live[queue] && since_stop(queue, lane) > LANE_GRACE) begin
      fail($sformatf("lane%0d queue %0d: index %0d sent %0d cycles after the disable completed",
                     lane, queue, index, cycle - stopped_at[queue]));
    end
    if (expect_error[queue] && error_event_at[queue] != 0 && since_stop(queue, lane) > LANE_GRACE) begin
      fail($sformatf("lane%0d queue %0d: index %0d sent %0d cycles after the queue's error event",
                     lane, queue, index, cycle - error_event_at[queue]));
    end
    recent_sent[queue][lane][recent_place[queue][lane] % RECENT] = cycle;
    recent_place[queue][lane]++;
    if (disable_answered[queue]) begin
      after_response[queue][lane]++;
      if (after_response[queue][lane] > most_after_response) begin
        most_after_response = after_response[queue][lane];
      end
      if (after_response[queue][lane] == DISABLE_TAIL + 1) begin
        fail($sformatf("lane%0d queue %0d: index %0d is descriptor %0d after the DISABLE's write response at cycle %0d",
                       lane, queue, index, after_response[queue][lane], response_at[queue]));
      end
    end
    if (eop != expected[96]) begin
      fail($sformatf("lane%0d queue %0d index %0d: eop %0d, host flag %0d", lane, queue, index, eop, expected[96]));
    end
    if (lane_has_last[lane][queue] && !between(index, lane_last[lane][queue] + 16'd1, posted[queue] + 16'd1)) begin
      fail($sformatf("lane%0d queue %0d: index %0d after index %0d on the same lane",
                     lane, queue, index, lane_last[lane][queue]));
    end

    if (sop || eop) begin
      trace(queue, $sformatf("lane%0d index %0d%s%s", lane, index, sop ? " sop" : "", eop ? " eop" : ""));
    end

    // Packet framing
    if (lane_open[lane]) begin
      if (sop) begin
        fail($sformatf("lane%0d queue %0d index %0d: sop inside the packet of queue %0d",
                       lane, queue, index, lane_queue[lane]));
      end
      if (lane_queue[lane] != queue_port || lane_next[lane] != index) begin
        fail($sformatf("lane%0d: queue %0d index %0d breaks into the packet of queue %0d at index %0d",
                       lane, queue, index, lane_queue[lane], lane_next[lane]));
      end
    end else begin
      if (!sop) begin
        fail($sformatf("lane%0d queue %0d index %0d: packet starts without sop", lane, queue, index));
      end
      if (index != start_index[queue] && !eop_table[queue][16'(index - 16'd1) % WINDOW]) begin
        fail($sformatf("lane%0d queue %0d: packet starts at index %0d, inside a host packet", lane, queue, index));
      end
      if (stop_armed[queue] && started[queue][lane] >= picked_at_stop[queue][lane]) begin
        string kind;
        kind = stop_by_error[queue] ? "error" : "DISABLE";
        stop_violation(queue, $sformatf("lane%0d queue %0d: packet at index %0d from a pick taken after the %s event that left the port at cycle %0d (%0d packets picked before it)",
                                        lane, queue, index, kind, stop_taken_at[queue], picked_at_stop[queue][lane]));
      end
      if (started[queue][lane] >= picked[queue][lane]) begin
        fail($sformatf("lane%0d queue %0d: packet %0d at index %0d exceeds the %0d packets picked for port %0d",
                       lane, queue, started[queue][lane] + 1, index, picked[queue][lane], lane));
      end
      started[queue][lane]++;
    end
    lane_open[lane]  = !eop;
    lane_queue[lane] = queue_port;
    lane_next[lane]  = index + 16'd1;
    lane_last[lane][queue] = index;
    lane_has_last[lane][queue] = 1'b1;

    // Retire in ring order
    if (fresh) begin
      seen[queue][index % WINDOW] = 1'b1;
    end
    if (eop) begin
      packets_done[queue]++;
    end
    while (delivered[queue] != posted[queue] && seen[queue][delivered[queue] % WINDOW]) begin
      seen[queue][delivered[queue] % WINDOW] = 1'b0;
      delivered[queue] = delivered[queue] + 16'd1;
    end
    if (delivered[queue] == posted[queue]) begin
      idle_since[queue] = cycle;
    end
  endfunction

  // Complete packets posted and not yet sent
  function automatic int packets_waiting(input int queue);
    return packets_posted[queue] - packets_done[queue];
  endfunction

  // ---------------------------------------------------------------------------
  // Queue status scoreboard
  // ---------------------------------------------------------------------------

  function automatic void status_take(input logic [9:0] queue_port, input logic ready_packet, input logic work);
    int queue;
    queue = int'(queue_port);
    trace(queue, $sformatf("status ready_pkt %0d work %0d", ready_packet, work));
    status_events++;
    status_last          = queue;
    status_seen[queue]   = 1'b1;
    status_work[queue]   = work;
    status_packet[queue] = ready_packet;
    status_time[queue]   = cycle;
    status_count[queue]++;
    stop_status(queue, work);
    if (ready_packet && hint_checked && ring_used[queue] && packets_posted[queue] == 0) begin
      fail($sformatf("qstat: ready_pkt for queue %0d, which holds no complete packet", queue));
    end
    if (!work) begin
      return;
    end
    if (!ring_used[queue]) begin
      fail($sformatf("qstat: work for queue %0d, which is not configured", queue));
    end else if (!ring_live[queue] && cycle > stopped_at[queue] + LANE_GRACE) begin
      fail($sformatf("qstat: work for queue %0d, disabled at cycle %0d", queue, stopped_at[queue]));
    end else if (error_shown[queue]) begin
      fail($sformatf("qstat: work for queue %0d after its error event at cycle %0d", queue, error_event_at[queue]));
    end else if (ring_live[queue] && posted[queue] == delivered[queue] && written[queue] == posted[queue]
                 && cycle > idle_since[queue] + LANE_GRACE) begin
      fail($sformatf("qstat: work for queue %0d, idle since cycle %0d", queue, idle_since[queue]));
    end
  endfunction

  // The failed read leaves its descriptors unsent, so from the error's order
  // point on, a work-0 event of the enabled queue means that its bit is set.
  function automatic void status_show(input logic [9:0] queue_port, input logic work);
    int queue;
    queue = int'(queue_port);
    if (!work && expect_error[queue] && ring_live[queue] && error_at[queue] != 0 && cycle >= error_at[queue]
        && error_event_at[queue] == 0) begin
      error_mark(queue);
    end
  endfunction

  // Error event at the port: reads, work and lane grace count from here,
  // and the pick rule from its transfer
  function automatic void error_mark(input int queue);
    trace(queue, "error event");
    if (error_at[queue] == 0) begin
      error_at[queue] = cycle;
    end
    error_event_at[queue]    = cycle;
    error_shown[queue]       = 1'b1;
    reads_after_error[queue] = 0;
    mark_stop(queue);
  endfunction

  // Error event seen by the test itself, after it has left the port
  function automatic void error_known(input int queue);
    error_mark(queue);
    if (!stop_armed[queue]) begin
      stop_arm(queue, 1'b1);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Stop scoreboard
  // ---------------------------------------------------------------------------

  function automatic void stop_clear(input int queue);
    disable_sent_at[queue]  = 0;
    disable_answered[queue] = 1'b0;
    response_at[queue]      = 0;
    stop_armed[queue]       = 1'b0;
    stop_by_error[queue]    = 1'b0;
    stop_taken_at[queue]    = 0;
    stop_excess[queue]      = "";
    for (int lane = 0; lane < 2; lane++) begin
      picked_at_stop[queue][lane] = 0;
      stop_merge[queue][lane]     = 1'b0;
      after_response[queue][lane] = 0;
    end
  endfunction

  // The picks counted so far were accepted at or before this edge. A pick
  // at the same edge is added by stop_pick.
  function automatic void stop_arm(input int queue, input bit by_error);
    trace(queue, $sformatf("%s stop event taken, %0d and %0d packets picked", by_error ? "error" : "DISABLE",
                           picked[queue][0], picked[queue][1]));
    stops_armed++;
    stop_armed[queue]    = 1'b1;
    stop_by_error[queue] = by_error;
    stop_taken_at[queue] = cycle;
    stop_excess[queue]   = "";
    for (int port = 0; port < 2; port++) begin
      picked_at_stop[queue][port] = picked[queue][port];
      stop_merge[queue][port]     = port_last_queue[port] == queue;
    end
  endfunction

  // Status event of a queue at its transfer
  function automatic void stop_status(input int queue, input bit work);
    if (stop_armed[queue]) begin
      if (work && !stop_by_error[queue] && !disable_answered[queue]) begin
        trace(queue, "work-0 event before the DISABLE was an empty queue");
        stop_armed[queue]  = 1'b0;
        stop_excess[queue] = "";
      end
    end else if (!work && expect_error[queue] && error_shown[queue]) begin
      stop_arm(queue, 1'b1);
    end else if (!work && disable_sent_at[queue] != 0) begin
      stop_arm(queue, 1'b0);
    end
  endfunction

  // Pick accepted at the port, after its packets are counted in picked. It
  // may continue the service of its queue that ran when the stop's event
  // left the port only if every pick of its port since then was of its queue.
  function automatic void stop_pick(input int queue, input int port, input int packets);
    int previous;
    previous = port_last_queue[port];
    if (previous >= 0 && previous != queue) begin
      stop_merge[previous][port] = 1'b0;
    end
    if (stop_armed[queue]) begin
      if (cycle == stop_taken_at[queue]) begin
        picked_at_stop[queue][port] += packets;
      end else if (previous == queue && stop_merge[queue][port]) begin
        picked_at_stop[queue][port] += packets;
        stop_exempt++;
      end
    end
    port_last_queue[port] = queue;
  endfunction

  // A packet beyond the allowance fails at once for an error or an answered
  // DISABLE, and otherwise when the DISABLE's write response comes
  function automatic void stop_violation(input int queue, input string text);
    if (stop_by_error[queue] || disable_answered[queue]) begin
      fail(text);
    end else if (stop_excess[queue] == "") begin
      stop_excess[queue] = text;
    end
  endfunction

  // DISABLE request about to go out on the ring
  // An error stop already taken stays, since it is the earlier one.
  function automatic void disable_sent(input int queue);
    disable_sent_at[queue]  = cycle;
    disable_answered[queue] = 1'b0;
    after_response[queue][0] = 0;
    after_response[queue][1] = 0;
    if (!stop_by_error[queue]) begin
      stop_armed[queue]  = 1'b0;
      stop_excess[queue] = "";
    end
  endfunction

  // Write response of the DISABLE, whose last word the ring monitor saw at
  // clk cycle answer_cycle
  function automatic void disable_done(input int queue, input longint answer_cycle);
    int kept;
    disables_answered++;
    disable_answered[queue] = 1'b1;
    response_at[queue]      = answer_cycle;
    if (stop_excess[queue] != "") begin
      fail(stop_excess[queue]);
      stop_excess[queue] = "";
    end
    for (int lane = 0; lane < 2; lane++) begin
      kept = recent_place[queue][lane] < RECENT ? recent_place[queue][lane] : RECENT;
      after_response[queue][lane] = 0;
      for (int back = 1; back <= kept; back++) begin
        if (recent_sent[queue][lane][(recent_place[queue][lane] - back) % RECENT] >= answer_cycle) begin
          after_response[queue][lane]++;
        end
      end
      if (after_response[queue][lane] > most_after_response) begin
        most_after_response = after_response[queue][lane];
      end
      if (after_response[queue][lane] > DISABLE_TAIL) begin
        fail($sformatf("lane%0d queue %0d: %0d descriptors after the DISABLE's write response at cycle %0d",
                       lane, queue, after_response[queue][lane], answer_cycle));
      end
    end
  endfunction

endpackage
