// ============================================================================
// pick_driver.sv : transmit scheduler model, picks and queue status
// ============================================================================

`timescale 1ns/1ps

module pick_driver
  import tdf_tb_pkg::*;
(
  input  logic       clk,
  output logic       pick_valid,
  input  logic       pick_ready,
  output logic [9:0] pick_queue,
  output logic       pick_port,
  output logic [1:0] pick_packets,
  input  logic       qstat_valid,
  output logic       qstat_ready,
  input  logic [9:0] qstat_queue,
  input  logic       qstat_ready_pkt,
  input  logic       qstat_work
);

  localparam int DEPTH = 64;
  localparam int LIST  = 256;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  bit          automatic_picks = 1'b0;
  bit          port_stopped [2];
  int          list_length  [2];
  int          list_queue   [2][LIST];
  int          list_place   [2];
  int          most_picks   = 3;
  int          pick_life    = 400;
  int          probe_gap    = 64;
  int          starve_gap   = 256;
  int          shaped_gap   [QUEUES];
  int          status_ready_percent = 100;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  logic [9:0]  fifo_queue   [DEPTH];
  logic        fifo_port    [DEPTH];
  logic [1:0]  fifo_packets [DEPTH];
  realtime     fifo_time    [DEPTH];
  int          head   = 0;
  int          tail   = 0;
  int          filled = 0;
  int          turn   = 0;
  longint      last_pick [QUEUES];
  int          outstanding [QUEUES];
  longint      taken     = 0;
  longint      taken_port [2];
  longint      stall_since  = 0;
  bit          stall_told   = 1'b0;
  random_stream stream       = new(1, 7);

  logic        held_valid;
  logic [9:0]  held_queue;
  logic        held_ready_pkt;
  logic        held_work;

  initial begin
    pick_valid   = 1'b0;
    pick_queue   = '0;
    pick_port    = 1'b0;
    pick_packets = '0;
    qstat_ready  = 1'b0;
    held_valid   = 1'b0;
    held_queue   = '0;
    held_ready_pkt = 1'b0;
    held_work    = 1'b0;
    for (int port = 0; port < 2; port++) begin
      port_stopped[port] = 1'b0;
      list_length[port]  = 0;
      list_place[port]   = 0;
      taken_port[port]   = 0;
      for (int place = 0; place < LIST; place++) begin
        list_queue[port][place] = 0;
      end
    end
    for (int queue = 0; queue < QUEUES; queue++) begin
      last_pick[queue]  = 0;
      outstanding[queue] = 0;
      shaped_gap[queue] = 0;
    end
    for (int place = 0; place < DEPTH; place++) begin
      fifo_queue[place]   = '0;
      fifo_port[place]    = 1'b0;
      fifo_packets[place] = '0;
      fifo_time[place]    = 0.0;
    end
  end

  // ---------------------------------------------------------------------------
  // Choice of the next pick
  // ---------------------------------------------------------------------------

  // Queues are picked on qstat_work in round-robin order. A queue that hints
  // at a ready packet goes first, unless a queue with posted packets has
  // waited for starve_gap cycles. Any other queue with work is picked now
  // and then so that its fetch is requested. Every service ends with a
  // status event, so each event retires one outstanding pick of its queue.
  // Returns the queue or -1.
  function automatic int choose(input int port);
    int queue;
    int place;
    int found [4];
    int chosen;
    found = '{-1, -1, -1, -1};
    for (int step = 0; step < list_length[port]; step++) begin
      place = (list_place[port] + step) % list_length[port];
      queue = list_queue[port][place];
      if (!ring_live[queue] || expect_error[queue] || !status_work[queue]) begin
        continue;
      end
      if (outstanding[queue] > 0 && cycle > last_pick[queue] + longint'(pick_life)) begin
        outstanding[queue] = 0;
      end
      if (cycle < last_pick[queue] + longint'(shaped_gap[queue]) || outstanding[queue] >= most_picks) begin
        continue;
      end
      if (packets_waiting(queue) > 0 && cycle > last_pick[queue] + longint'(starve_gap) && found[0] < 0) begin
        found[0] = place;
      end else if (status_packet[queue] && found[1] < 0) begin
        found[1] = place;
      end else if (packets_waiting(queue) > 0 && found[2] < 0) begin
        found[2] = place;
      end else if (cycle > last_pick[queue] + longint'(probe_gap) && found[3] < 0) begin
        found[3] = place;
      end
    end
    chosen = -1;
    for (int rank = 3; rank >= 0; rank--) begin
      if (found[rank] >= 0) begin
        chosen = found[rank];
      end
    end
    if (chosen < 0) begin
      return -1;
    end
    list_place[port] = (chosen + 1) % list_length[port];
    return list_queue[port][chosen];
  endfunction

  // ---------------------------------------------------------------------------
  // Port sampling
  // ---------------------------------------------------------------------------

  // Both handshakes are sampled in one process, the status event first,
  // since an event taken at the edge of a pick transfer belongs to an older
  // pick. The next pick is chosen on the falling edge, after every agent has
  // updated the scoreboard for this edge, so that the choice does not depend
  // on the order in which the rising-edge processes run.
  bit          pick_free = 1'b1;

  always @(posedge clk) begin
    int roll;
    roll = int'(stream.draw() % 100);
    if (!core_in_reset && cycle > core_fall + 4) begin
      if (held_valid && (!qstat_valid || qstat_queue != held_queue || qstat_ready_pkt != held_ready_pkt
                         || qstat_work != held_work)) begin
        fail($sformatf("qstat: valid or payload changed before the transfer (queue %0d)", held_queue));
      end
      if (qstat_valid && !held_valid) begin
        status_show(qstat_queue, qstat_work);
      end
      if (qstat_valid && qstat_ready) begin
        status_take(qstat_queue, qstat_ready_pkt, qstat_work);
        if (outstanding[qstat_queue] > 0) begin
          outstanding[qstat_queue]--;
        end
      end
    end
    held_valid     <= qstat_valid && !qstat_ready && !core_in_reset;
    held_queue     <= qstat_queue;
    held_ready_pkt <= qstat_ready_pkt;
    held_work      <= qstat_work;
    qstat_ready    <= (status_ready_percent >= 100) || (roll < status_ready_percent);

    if (pick_valid && pick_ready && !core_in_reset) begin
      trace(int'(pick_queue), $sformatf("pick of %0d packets on port %0d", int'(pick_packets) + 1, pick_port));
      taken++;
      taken_port[pick_port]++;
      picked[pick_queue][pick_port] += int'(pick_packets) + 1;
      stop_pick(int'(pick_queue), int'(pick_port), int'(pick_packets) + 1);
      last_pick[pick_queue]  = cycle;
      outstanding[pick_queue]++;
    end

    // A pick left waiting this long means both ports have stopped taking them
    if (!pick_valid || pick_ready || core_in_reset) begin
      stall_since = cycle;
      stall_told  = 1'b0;
    end else if (cycle > stall_since + 3000 && !stall_told) begin
      abort($sformatf("pick_ready low since cycle %0d with a pick of queue %0d for port %0d waiting",
                      stall_since, pick_queue, pick_port));
      stall_told = 1'b1;
    end

    pick_free = !pick_valid || pick_ready;
  end

  // ---------------------------------------------------------------------------
  // Pick port
  // ---------------------------------------------------------------------------

  // Requests of the test made at this falling edge wait for the next one
  always @(negedge clk) begin
    int queue;
    int port;
    bit found;

    if (pick_free) begin
      found = 1'b0;
      if (filled > 0 && fifo_time[head] < $realtime) begin
        pick_queue   = fifo_queue[head];
        pick_port    = fifo_port[head];
        pick_packets = fifo_packets[head];
        head   = (head + 1) % DEPTH;
        filled = filled - 1;
        found  = 1'b1;
      end else if (automatic_picks && filled == 0) begin
        for (int attempt = 0; attempt < 2 && !found; attempt++) begin
          port = (turn + attempt) % 2;
          if (!port_stopped[port] && list_length[port] > 0) begin
            queue = choose(port);
            if (queue >= 0) begin
              pick_queue   = 10'(queue);
              pick_port    = port[0];
              pick_packets = 2'd3;
              found = 1'b1;
            end
          end
        end
        turn = (turn + 1) % 2;
      end
      pick_valid = found;
      pick_free  = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Requests from the test
  // ---------------------------------------------------------------------------

  task automatic push(input int queue, input int port, input int packets);
    while (filled >= DEPTH) begin
      @(posedge clk);
    end
    fifo_queue[tail]   = queue[9:0];
    fifo_port[tail]    = port[0];
    fifo_packets[tail] = 2'(packets - 1);
    fifo_time[tail]    = $realtime;
    tail   = (tail + 1) % DEPTH;
    filled = filled + 1;
  endtask

  function automatic void serve(input int queue, input int port);
    list_queue[port][list_length[port]] = queue;
    list_length[port]++;
  endfunction

  function automatic void serve_none();
    list_length[0] = 0;
    list_length[1] = 0;
    list_place[0]  = 0;
    list_place[1]  = 0;
  endfunction

  function automatic bit idle();
    return filled == 0 && !pick_valid;
  endfunction

  function automatic void flush();
    head   = 0;
    tail   = 0;
    filled = 0;
  endfunction

endmodule
